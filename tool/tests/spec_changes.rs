// ----------------------------------------------------------------------------
// spec_changes.rs : change list format and expected-state checks
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashMap;

use reclaim::changes::{self, ChangeList};
use reclaim::model::{Design, Edit, Library};
use reclaim::EXIT_REPLAY;

use common::{case, change_list, header, names_line, parse_text, read, Problems, Small};

fn library_for(design: &Design) -> Library {
    let mut library = common::spec_library();
    let widths: HashMap<String, i64> = design
        .instances
        .iter()
        .map(|instance| (instance.master.clone(), instance.width))
        .collect();
    library.restrict_footprints(&widths);
    library
}

fn edits() -> (Design, Library) {
    let design = common::dump("edits");
    let library = library_for(&design);
    (design, library)
}

fn net_of(design: &Design, pin: &str) -> String {
    let index = design.find_pin(pin).unwrap_or_else(|| panic!("no pin {}", pin));
    let net = design.net_of(index).unwrap_or_else(|| panic!("pin {} has no net", pin));
    design.nets[net].name.clone()
}

fn live(design: &Design, inst: &str) -> bool {
    design
        .inst(inst)
        .map(|index| !design.is_removed_inst(index))
        .unwrap_or(false)
}

// ============================================================================
// Format
// ============================================================================

#[test]
fn all_kinds_parse_with_header_and_groups() {
    let list = change_list("all_kinds.changes");
    assert_eq!(list.header.start, common::START);
    assert_eq!(list.header.settings, common::SETTINGS);
    assert_eq!(list.header.dbu, 1000);
    let kinds: Vec<&str> = list.lines.iter().map(|line| changes::kind_name(&line.edit)).collect();
    assert_eq!(
        kinds,
        vec![
            "insert_buffer",
            "reroute",
            "reroute",
            "swap",
            "remove_buffer",
            "remove_buffer",
            "swap",
            "resize",
            "reroute"
        ]
    );
    let groups: Vec<u32> = list.lines.iter().map(|line| line.group).collect();
    assert_eq!(groups, vec![7, 7, 7, 0, 0, 0, 0, 0, 0]);
    assert_eq!(
        list.lines[0].edit,
        Edit::InsertBuffer {
            inst: "b2".into(),
            master: "BUFx4_ASAP7_75t_SL".into(),
            x: 12000,
            y: 1620,
            orient: "R0".into(),
            driving_net: "n3".into(),
            new_net: "rc_net7".into(),
            loads: vec!["s3/A".into(), "s4/A".into()],
        }
    );
    assert_eq!(
        list.lines[7].edit,
        Edit::Resize {
            inst: "k1".into(),
            old: "BUFx4_ASAP7_75t_SL".into(),
            new: "BUFx2_ASAP7_75t_SL".into(),
            x: 15120,
            y: 1080,
            orient: "R0".into(),
        }
    );
    assert_eq!(
        list.lines[4].edit,
        Edit::RemoveBuffer {
            inst: "B1".into(),
            master: "BUFx2_ASAP7_75t_SL".into(),
            kept_net: "n0".into(),
            removed_net: "n1".into(),
        }
    );
}

#[test]
fn all_kinds_round_trip_byte_for_byte() {
    let path = case("changes/all_kinds.changes");
    let text = read(&path);
    let list = change_list("all_kinds.changes");
    let written = changes::format(&list).expect("list formats");
    let expected: String = text
        .lines()
        .filter(|line| !line.is_empty() && !line.starts_with('#'))
        .map(|line| format!("{}\n", line))
        .collect();
    assert_eq!(written, expected);
    let again = parse_text(&written).expect("written list reads");
    assert_eq!(again.header, list.header);
    assert_eq!(again.lines, list.lines);
}

#[test]
fn escaped_names_survive_the_round_trip() {
    let text = format!(
        "{}swap\t0\tu_core\\/x\\[3\\]\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L\n\
         insert_buffer\t4\tu_a\\/rc_buf\tBUFx2_ASAP7_75t_R\t540\t270\tMX\tu_a\\/n\\[0\\]\tu_a\\/rc_net\tu_b\\/x\\[1\\]/A,dout\\[2\\]\n",
        header()
    );
    let list = parse_text(&text).expect("escaped names read");
    match &list.lines[1].edit {
        Edit::InsertBuffer { loads, driving_net, .. } => {
            assert_eq!(driving_net, "u_a\\/n\\[0\\]");
            assert_eq!(loads, &vec!["u_b\\/x\\[1\\]/A".to_string(), "dout\\[2\\]".to_string()]);
        }
        other => panic!("read as {:?}", other),
    }
    assert_eq!(changes::format(&list).unwrap(), text);
}

#[test]
fn edit_line_numbers_count_comments_and_blank_lines() {
    let list = change_list("all_kinds.changes");
    let text = read(&case("changes/all_kinds.changes"));
    let first = common::line_of(&text, "insert_buffer\t7");
    let resize = common::line_of(&text, "resize\t0");
    assert_eq!(list.number(0), first);
    assert_eq!(list.number(7), resize);
}

// ============================================================================
// Format errors
// ============================================================================

fn refused_at(problems: &mut Problems, text: &str, line: usize) {
    match parse_text(text) {
        Ok(list) => problems.check(false, || format!("accepted with {} lines:\n{}", list.lines.len(), text)),
        Err(failure) => {
            problems.check(failure.code == EXIT_REPLAY, || format!("code {}: {}", failure.code, failure.message));
            problems.check(names_line(&failure.message, line), || {
                format!("line {} not named: {}", line, failure.message)
            });
        }
    }
}

#[test]
fn header_errors_stop_with_code_5() {
    let swap = "swap\t0\tg2\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L\n";
    let good = header();
    let cases = [
        (good.replace("reclaim-changes\t1", "reclaim-changes\t2"), 1),
        (good.replace("reclaim-changes\t1", "reclaim-edits\t1"), 1),
        (good.replace(&format!("start\t{}\n", common::START), ""), 2),
        (good.replace("dbu\t1000", "dbu\tmany"), 4),
        (good.replace("settings\t", "setting\t"), 3),
        (format!("{}{}", swap, good), 1),
    ];
    let mut problems = Problems::default();
    for (text, line) in cases {
        refused_at(&mut problems, &format!("{}{}", text, swap), line);
    }
    problems.finish();
    let empty = parse_text("").expect_err("an empty list reads");
    assert_eq!(empty.code, EXIT_REPLAY);
}

#[test]
fn body_errors_name_their_line() {
    let bad = [
        "move\t0\tg1\t100\t200",
        "swap\t0\tg2\tINVx2_ASAP7_75t_SL",
        "swap\t0\tg2\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L\textra",
        "swap\tseven\tg2\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L",
        "swap\t-1\tg2\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L",
        "resize\t0\tk1\tBUFx4_ASAP7_75t_SL\tBUFx2_ASAP7_75t_SL\t15.5\t1080\tR0",
        "insert_buffer\t3\tb9\tBUFx2_ASAP7_75t_SL\t0\t0\tR0\tn3\tnew9",
        "reroute\t0",
        "reroute\t0\t",
        "swap 0 g2 INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_L",
    ];
    let mut problems = Problems::default();
    for line in bad {
        let text = format!(
            "{}reroute\t0\tn0\n# comment\n\n{}\nreroute\t0\tn1\n",
            header(),
            line
        );
        refused_at(&mut problems, &text, 8);
    }
    problems.finish();
}

// ============================================================================
// Expected state
// ============================================================================

#[test]
fn all_kinds_replay_dry_on_the_start() {
    let (start, library) = edits();
    let list = change_list("all_kinds.changes");
    let design = changes::dry_replay(&start, &library, &list)
        .unwrap_or_else(|failure| panic!("{}", failure.message));

    let b2 = design.inst("b2").expect("b2 created with its listed name");
    assert_eq!(design.instances[b2].master, "BUFx4_ASAP7_75t_R");
    assert!(design.net("rc_net7").is_some(), "rc_net7 created with its listed name");
    assert_eq!(net_of(&design, "b2/A"), "n3");
    assert_eq!(net_of(&design, "b2/Y"), "rc_net7");
    assert_eq!(net_of(&design, "s3/A"), "rc_net7");
    assert_eq!(net_of(&design, "s4/A"), "rc_net7");
    assert_eq!(net_of(&design, "s1/A"), "n3");

    assert!(!live(&design, "B1") && !live(&design, "B2"));
    assert_eq!(net_of(&design, "g1/A"), "n0", "the kept net survives");
    for removed in ["n1", "n2"] {
        let gone = design.net(removed).map(|net| design.is_removed_net(net)).unwrap_or(true);
        assert!(gone, "{} still in the design", removed);
    }

    let g2 = design.inst("g2").unwrap();
    assert_eq!(design.instances[g2].master, "INVx2_ASAP7_75t_L");
    let k1 = design.inst("k1").unwrap();
    assert_eq!(design.instances[k1].master, "BUFx2_ASAP7_75t_SL");
    assert_eq!((design.instances[k1].x, design.instances[k1].y), (15120, 1080));

    let start_g2 = start.inst("g2").unwrap();
    assert_eq!(start.instances[start_g2].master, "INVx2_ASAP7_75t_SL", "the start is untouched");
}

// A list of two good lines, the bad one, then a second bad one.
fn first_mismatch(problems: &mut Problems, bad: &str) {
    let (start, library) = edits();
    let text = format!(
        "{}# cells\nswap\t0\ts1\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L\n\nreroute\t0\tn0\n{}\nswap\t0\tnosuch\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L\n",
        header(),
        bad
    );
    let list: ChangeList = parse_text(&text).unwrap_or_else(|failure| panic!("{}", failure.message));
    match changes::dry_replay(&start, &library, &list) {
        Ok(_) => problems.check(false, || format!("accepted: {}", bad)),
        Err(failure) => {
            problems.check(failure.code == EXIT_REPLAY, || format!("code {}: {}", failure.code, failure.message));
            problems.check(names_line(&failure.message, 9), || {
                format!("line 9 not named for '{}': {}", bad, failure.message)
            });
        }
    }
}

#[test]
fn swap_expected_state() {
    let mut problems = Problems::default();
    for bad in [
        "swap\t0\tg2\tINVx2_ASAP7_75t_L\tINVx2_ASAP7_75t_R",
        "swap\t0\tg2\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_SL",
        "swap\t0\tk1\tBUFx4_ASAP7_75t_SL\tBUFx2_ASAP7_75t_SL",
        "swap\t0\tg2\tINVx2_ASAP7_75t_SL\tINVx9_ASAP7_75t_L",
        "swap\t0\tg2\tINVx2_ASAP7_75t_SL\tspec_ram",
        "swap\t0\tnone\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L",
        "swap\t0\tdtk\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L",
    ] {
        first_mismatch(&mut problems, bad);
    }
    problems.finish();
}

#[test]
fn resize_expected_state() {
    let mut problems = Problems::default();
    for bad in [
        "resize\t0\tk1\tBUFx4_ASAP7_75t_L\tBUFx2_ASAP7_75t_L\t15120\t1080\tR0",
        "resize\t0\tk1\tBUFx4_ASAP7_75t_SL\tspec_ram\t15120\t1080\tR0",
        "resize\t0\tk1\tBUFx4_ASAP7_75t_SL\tBUFx9_ASAP7_75t_SL\t15120\t1080\tR0",
        "resize\t0\tnone\tBUFx4_ASAP7_75t_SL\tBUFx2_ASAP7_75t_SL\t15120\t1080\tR0",
        "resize\t0\tdtk\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_R\t17280\t1350\tMX",
    ] {
        first_mismatch(&mut problems, bad);
    }
    problems.finish();
}

#[test]
fn remove_buffer_expected_state() {
    let mut problems = Problems::default();
    for bad in [
        "remove_buffer\t0\tB1\tBUFx4_ASAP7_75t_SL\tn0\tn1",
        "remove_buffer\t0\tB1\tBUFx2_ASAP7_75t_SL\tn1\tn0",
        "remove_buffer\t0\tB1\tBUFx2_ASAP7_75t_SL\tn0\tn2",
        "remove_buffer\t0\tg1\tINVx2_ASAP7_75t_SL\tn2\tn3",
        "remove_buffer\t0\tout\tBUFx2_ASAP7_75t_R\tn5\tdout",
        "remove_buffer\t0\tnone\tBUFx2_ASAP7_75t_SL\tn0\tn1",
    ] {
        first_mismatch(&mut problems, bad);
    }
    problems.finish();
}

#[test]
fn insert_buffer_expected_state() {
    let mut problems = Problems::default();
    for bad in [
        "insert_buffer\t3\tb9\tINVx2_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tnew9\ts3/A",
        "insert_buffer\t3\tg1\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tnew9\ts3/A",
        "insert_buffer\t3\tb9\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tm1\ts3/A",
        "insert_buffer\t3\tb9\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tnew9\ts3/A,k1/A",
        "insert_buffer\t3\tb9\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tnew9\tg1/Y",
        "insert_buffer\t3\tb9\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tm4\tnew9\tg3/A",
        "insert_buffer\t3\tb9\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tnone\tnew9\ts3/A",
        "insert_buffer\t3\tb9\tBUFx9_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tnew9\ts3/A",
    ] {
        first_mismatch(&mut problems, bad);
    }
    problems.finish();
}

#[test]
fn reroute_expected_state() {
    let mut problems = Problems::default();
    for bad in ["reroute\t0\tnone", "reroute\t0\tm4"] {
        first_mismatch(&mut problems, bad);
    }
    problems.finish();
}

#[test]
fn expected_state_follows_the_list_as_applied_so_far() {
    for bad in [
        "swap\t0\ts1\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_R",
        "remove_buffer\t0\tB2\tBUFx2_ASAP7_75t_SL\tn1\tn2\nreroute\t0\tn0",
        "insert_buffer\t5\tb8\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tnew8\ts3/A\ninsert_buffer\t6\tb8\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tnew9\ts4/A",
    ] {
        let (start, library) = edits();
        let text = format!(
            "{}swap\t0\ts1\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_L\nremove_buffer\t0\tB1\tBUFx2_ASAP7_75t_SL\tn0\tn1\n{}\n",
            header(),
            bad
        );
        let list = parse_text(&text).unwrap_or_else(|failure| panic!("{}", failure.message));
        let expected = if bad.starts_with("insert_buffer") { 8 } else { 7 };
        match changes::dry_replay(&start, &library, &list) {
            Ok(_) => panic!("accepted: {}", bad),
            Err(failure) => {
                assert_eq!(failure.code, EXIT_REPLAY);
                assert!(
                    names_line(&failure.message, expected),
                    "line {} not named: {}",
                    expected,
                    failure.message
                );
            }
        }
    }
}

#[test]
fn created_objects_are_usable_by_later_lines() {
    let (start, library) = edits();
    let text = format!(
        "{}insert_buffer\t2\tb8\tBUFx2_ASAP7_75t_SL\t12000\t1620\tR0\tn3\tnew8\ts3/A,s4/A\n\
         insert_buffer\t2\tb9\tBUFx2_ASAP7_75t_SL\t12200\t1620\tR0\tnew8\tnew9\ts4/A\n\
         swap\t0\tb9\tBUFx2_ASAP7_75t_SL\tBUFx2_ASAP7_75t_L\n\
         remove_buffer\t0\tb8\tBUFx2_ASAP7_75t_SL\tn3\tnew8\n\
         reroute\t0\tnew9\n",
        header()
    );
    let list = parse_text(&text).unwrap();
    let design = changes::dry_replay(&start, &library, &list).unwrap_or_else(|failure| panic!("{}", failure.message));
    assert_eq!(net_of(&design, "b9/A"), "n3");
    assert_eq!(net_of(&design, "s4/A"), "new9");
    assert_eq!(net_of(&design, "s3/A"), "n3");
}

// ============================================================================
// Replay refuses a list that does not read
// ============================================================================

#[test]
fn replay_of_unknown_version_exits_5_without_output() {
    let small = Small::new("changes-version");
    let out = small.folder.join("replay");
    let list = case("changes/bad_version.changes");
    let exit = common::reclaim(
        &["replay", &small.arg(), &list.display().to_string(), &out.display().to_string()],
        &[],
        &[],
    );
    assert_eq!(exit.code, 5, "{}", exit.text());
    assert!(names_line(&exit.stderr, 4), "{}", exit.text());
    assert!(!out.exists(), "replay left {}", out.display());
}

#[test]
fn replay_of_unknown_kind_exits_5_without_output() {
    let small = Small::new("changes-kind");
    for no_edits in [false, true] {
        let out = small.folder.join(format!("replay-{}", no_edits));
        let list = case("changes/bad_kind.changes").display().to_string();
        let out_arg = out.display().to_string();
        let settings = small.arg();
        let mut args = vec!["replay"];
        if no_edits {
            args.push("--no-edits");
        }
        args.extend([settings.as_str(), list.as_str(), out_arg.as_str()]);
        let exit = common::reclaim(&args, &[], &[]);
        assert_eq!(exit.code, 5, "{}", exit.text());
        assert!(names_line(&exit.stderr, 10), "{}", exit.text());
        assert!(!out.exists(), "replay left {}", out.display());
    }
}
