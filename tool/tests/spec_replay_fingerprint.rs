// ----------------------------------------------------------------------------
// spec_replay_fingerprint.rs : replay refuses a start it was not made on
// ----------------------------------------------------------------------------

mod common;

use std::path::{Path, PathBuf};

use sha2::{Digest, Sha256};

use reclaim::changes;
use reclaim::EXIT_REPLAY;

use common::{names_line, parse_text, read, scratch, write, Exit};

// ============================================================================
// Fingerprint and header check
// ============================================================================

#[test]
fn fingerprint_is_sha256_of_the_canonical_dump() {
    let folder = scratch("fingerprint-hash");
    let dump = folder.join("start.canonical");
    let text = "inst\tb1\tBUFx2_ASAP7_75t_R\t2160\t1080\tR0\tPLACED\t0\nnet\tn1\t0\tNEW M2 ( 100 200 ) ( 300 * )\n";
    write(&dump, text);
    let expected: String = Sha256::digest(text.as_bytes())
        .iter()
        .map(|byte| format!("{:02x}", byte))
        .collect();
    assert_eq!(changes::fingerprint(&dump).unwrap(), expected);

    write(&dump, &text.replace("( 300 * )", "( 320 * )"));
    assert_ne!(changes::fingerprint(&dump).unwrap(), expected, "a moved wire keeps the fingerprint");
}

#[test]
fn header_of_another_start_is_refused() {
    let list = parse_text(&common::header()).unwrap();
    changes::check_header(&list, common::START, 1000).expect("own start accepted");

    let other = common::START.replace('5', "6");
    let failure = changes::check_header(&list, &other, 1000).expect_err("other start accepted");
    assert_eq!(failure.code, EXIT_REPLAY);
    assert!(
        failure.message.contains("fingerprint") || failure.message.contains("start"),
        "{}",
        failure.message
    );

    let failure = changes::check_header(&list, common::START, 4000).expect_err("other DBU accepted");
    assert_eq!(failure.code, EXIT_REPLAY);
}

// ============================================================================
// Replay on the routed gcd
// ============================================================================

struct Gcd {
    folder: PathBuf,
    settings: PathBuf,
    output: PathBuf,
}

fn gcd(name: &str, odb: Option<&Path>) -> Gcd {
    let folder = scratch(name);
    let output = folder.join("run");
    common::gcd_settings(&folder, odb, None, &output);
    Gcd {
        settings: folder.join("settings.toml"),
        output,
        folder,
    }
}

fn start_odb() -> PathBuf {
    common::gcd_fixture().join("results/asap7/gcd/base/6_final.odb")
}

// First inverter of the netlist whose input net has a plain name.
fn inverter() -> (String, String, String) {
    let netlist = common::gcd_fixture().join("results/asap7/gcd/base/6_final.v");
    for line in read(&netlist).lines() {
        let words: Vec<&str> = line.split_whitespace().collect();
        if words.len() < 3 || !words[0].starts_with("INVx") {
            continue;
        }
        let Some(net) = words[2].strip_prefix("(.A(").and_then(|rest| rest.strip_suffix("),")) else {
            continue;
        };
        if net.chars().all(|ch| ch.is_ascii_alphanumeric() || ch == '_') {
            return (words[1].to_string(), words[0].to_string(), net.to_string());
        }
    }
    panic!("no inverter with a plain input net in {}", netlist.display());
}

fn other_flavor(master: &str) -> String {
    if let Some(base) = master.strip_suffix("_SL") {
        format!("{}_L", base)
    } else if let Some(base) = master.strip_suffix("_L") {
        format!("{}_R", base)
    } else {
        format!("{}_L", master.strip_suffix("_R").expect("a Vt suffix"))
    }
}

// One Vt swap of an inverter, on the true start.
fn swap_list(folder: &Path, extra: &str) -> (PathBuf, String) {
    let (inst, master, _) = inverter();
    let print = common::gcd_fingerprint(&start_odb(), folder);
    let settings_hash = changes::sha256_file(&folder.join("settings.toml")).unwrap();
    let text = format!(
        "reclaim-changes\t1\nstart\t{}\nsettings\t{}\ndbu\t1000\n# one swap\nswap\t0\t{}\t{}\t{}\n{}",
        print,
        settings_hash,
        inst,
        master,
        other_flavor(&master),
        extra
    );
    let path = folder.join("list.changes");
    write(&path, &text);
    (path, inst)
}

fn replay(gcd: &Gcd, list: &Path) -> Exit {
    common::reclaim(
        &[
            "replay",
            &gcd.settings.display().to_string(),
            &list.display().to_string(),
            &gcd.output.display().to_string(),
        ],
        &[],
        &[],
    )
}

fn dbu_of_start() -> i64 {
    let def = common::gcd_fixture().join("results/asap7/gcd/base/6_final.def");
    read(&def)
        .lines()
        .find(|line| line.starts_with("UNITS DISTANCE MICRONS"))
        .and_then(|line| line.split_whitespace().nth(3))
        .and_then(|number| number.parse().ok())
        .expect("DEF units")
}

fn with_dbu(list: &Path) {
    let text = read(list).replace("dbu\t1000", &format!("dbu\t{}", dbu_of_start()));
    write(list, &text);
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_replay_on_its_own_start_applies() {
    let run = gcd("fingerprint-own", None);
    let (list, _) = swap_list(&run.folder, "");
    with_dbu(&list);
    let exit = replay(&run, &list);
    assert_eq!(exit.code, 0, "{}", exit.text());
    let written: Vec<String> = std::fs::read_dir(&run.output)
        .expect("replay output")
        .filter_map(|entry| entry.ok())
        .map(|entry| entry.file_name().to_string_lossy().to_string())
        .collect();
    assert!(written.iter().any(|name| name.ends_with(".odb")), "{:?}", written);
    assert!(written.iter().any(|name| name.ends_with(".spef")), "{:?}", written);
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_replay_on_rerouted_start_exits_5_without_output() {
    let rerouted = common::gcd_fixture().join("rerouted.odb");
    let own = gcd("fingerprint-rerouted-own", None);
    let (list, _) = swap_list(&own.folder, "");
    with_dbu(&list);
    assert_ne!(
        common::gcd_fingerprint(&rerouted, &own.folder),
        common::gcd_fingerprint(&start_odb(), &own.folder),
        "the rerouted fixture has the start's wires"
    );
    let run = gcd("fingerprint-rerouted", Some(&rerouted));
    let exit = replay(&run, &list);
    assert_eq!(exit.code, 5, "{}", exit.text());
    assert!(exit.stderr.contains("fingerprint"), "{}", exit.text());
    assert!(!run.output.exists(), "replay left {}", run.output.display());
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_replay_on_start_with_new_dont_touch_net_exits_5_without_output() {
    let marked = common::gcd_fixture().join("dont_touch.odb");
    let own = gcd("fingerprint-dont-touch-own", None);
    let (list, _) = swap_list(&own.folder, "");
    with_dbu(&list);
    let run = gcd("fingerprint-dont-touch", Some(&marked));
    let exit = replay(&run, &list);
    assert_eq!(exit.code, 5, "{}", exit.text());
    assert!(exit.stderr.contains("fingerprint"), "{}", exit.text());
    assert!(!run.output.exists(), "replay left {}", run.output.display());
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_replay_stops_at_first_mismatch_without_output() {
    let run = gcd("fingerprint-mismatch", None);
    let (list, inst) = swap_list(
        &run.folder,
        "\nreroute\t0\tno_such_net_a\nreroute\t0\tno_such_net_b\n",
    );
    with_dbu(&list);
    let text = read(&list);
    let line = common::line_of(&text, "no_such_net_a");
    let exit = replay(&run, &list);
    assert_eq!(exit.code, 5, "{}", exit.text());
    assert!(names_line(&exit.stderr, line), "line {} not named\n{}", line, exit.text());
    assert!(!run.output.exists(), "replay left {}", run.output.display());
    assert!(!inst.is_empty());
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_replay_refuses_a_taken_name_without_output() {
    let run = gcd("fingerprint-taken", None);
    let netlist = common::gcd_fixture().join("results/asap7/gcd/base/6_final.v");
    let (taken, _) = common::netlist_instance(&netlist, "BUFx", "_ASAP7_75t_SL");
    let (list, _) = swap_list(&run.folder, "");
    let text = read(&list);
    let (inst, _, net) = inverter();
    let net_line = format!(
        "insert_buffer\t3\t{}\tBUFx2_ASAP7_75t_R\t1000\t1000\tR0\t{}\trc_net_spec\t{}/A\n",
        taken, net, inst
    );
    write(&list, &format!("{}{}", text, net_line));
    with_dbu(&list);
    let exit = replay(&run, &list);
    assert_eq!(exit.code, 5, "{}", exit.text());
    assert!(exit.stderr.contains(&taken), "{}", exit.text());
    assert!(!run.output.exists(), "replay left {}", run.output.display());
}
