// ----------------------------------------------------------------------------
// spec_opens.rs : opens and missing rows in ECO reports
// ----------------------------------------------------------------------------

mod common;

use std::path::{Path, PathBuf};

use common::{case, cases, edit_rows, read, reclaim, scratch, write, Exit, Problems};

// The block of tests/cases/spec/spec_reroute_floor/block, timed by the
// scripted stand-in sessions. With no rule the recovery steps remove the
// repeaters b1 and b2 (both with nT as kept net) and b4 (kept net nL), swap
// s and resize x. With run.trees the removals of b1 and b2 and a reroute of
// nT form one group, and the removal of b4 and a reroute of nL another.

const GUARDS: &str = "[guard]\nsetup = 10\nhold  = 5\n";

// ============================================================================
// Runs
// ============================================================================

struct Run {
    name: String,
    folder: PathBuf,
    output: PathBuf,
    exit: Exit,
}

fn block() -> PathBuf {
    case("spec_reroute_floor/block")
}

fn settings(output: &Path, openroad: &Path, trees: bool) -> String {
    let block = block();
    let lib = cases().join("lib");
    let own = case("spec_reroute_floor/lib");
    format!(
        r#"[design]
odb     = "{block}/start.odb"
netlist = "{block}/rr.v"

[corner.slow]
liberty = ["{lib}/spec_ss.lib", "{own}/rr_ss.lib"]
spef    = "{block}/slow.spef"

[corner.fast]
liberty = ["{lib}/spec_ff.lib", "{own}/rr_ff.lib"]
spef    = "{block}/fast.spef"

[corner.typical]
liberty = ["{lib}/spec_tt.lib", "{own}/rr_tt.lib"]

[[mode]]
name = "func"
sdc  = "{block}/func.sdc"

[[mode]]
name = "test"
sdc  = "{block}/test.sdc"

[library]
fill = ["FILLER*"]
tap  = ["TAPCELL*"]

[extract]
rules = "{block}/rcx.rules"

[route]
threads = 1

[run]
output   = "{output}"
openroad = "{openroad}"
timeout  = 60
rounds   = 1
trees    = {trees}

{guards}"#,
        block = block.display(),
        lib = lib.display(),
        own = own.display(),
        output = output.display(),
        openroad = openroad.display(),
        trees = trees,
        guards = GUARDS,
    )
}

// Runs the block with the stand-in `openroad` on the rules of `case_folder`.
fn run_with(name: &str, case_folder: &Path, openroad: &Path, trees: bool) -> Run {
    let folder = scratch(&format!("opens_{}", name));
    let output = folder.join("out");
    let path = folder.join("settings.toml");
    write(&path, &settings(&output, openroad, trees));
    let exit = reclaim(
        &["run", &path.to_string_lossy()],
        &[
            ("STANDIN_DESIGN", &block().to_string_lossy()),
            ("STANDIN_CASE", &case_folder.to_string_lossy()),
            ("STANDIN_LOG", &folder.join("sessions.log").to_string_lossy()),
        ],
        &[],
    );
    Run {
        name: name.to_string(),
        folder,
        output,
        exit,
    }
}

fn run(name: &str, case_folder: &str, trees: bool) -> Run {
    run_with(
        name,
        &case(&format!("spec_opens/{}", case_folder)),
        &case("spec_fallback/standin/openroad"),
        trees,
    )
}

// The same block under a stand-in that cuts the rows of drop.tsv from the
// ECO reports whose output folder matches; `rules` is a case of this test.
fn run_cut(name: &str, rules: &str, drop: &str) -> Run {
    let folder = scratch(&format!("opens_case_{}", name));
    write(&folder.join("rules.tsv"), &read(&case(&format!("spec_opens/{}/rules.tsv", rules))));
    write(&folder.join("drop.tsv"), drop);
    run_with(name, &folder, &case("spec_opens/standin/openroad"), false)
}

impl Run {
    fn file(&self, relative: &str) -> String {
        read(&self.output.join(relative))
    }

    fn edits(&self, relative: &str) -> Vec<Vec<String>> {
        edit_rows(&self.file(relative))
    }

    fn lines_of(&self, relative: &str, kind: &str, object: &str) -> Vec<Vec<String>> {
        self.edits(relative)
            .into_iter()
            .filter(|fields| fields[0] == kind && fields[2] == object)
            .collect()
    }

    fn removed(&self, relative: &str, inst: &str) -> bool {
        !self.lines_of(relative, "remove_buffer", inst).is_empty()
    }

    // declined.tsv rows as object, option, reason, scene, detail
    fn declined(&self) -> Vec<Vec<String>> {
        let text = self.file("declined.tsv");
        let mut lines = text.lines();
        assert_eq!(
            lines.next().map(|line| line.split('\t').collect::<Vec<_>>()),
            Some(vec!["object", "option", "reason", "scene", "detail"]),
            "{}: declined.tsv has another header",
            self.name
        );
        lines.map(|line| line.split('\t').map(str::to_string).collect()).collect()
    }

    fn rows_of(&self, object: &str) -> Vec<Vec<String>> {
        self.declined().into_iter().filter(|row| row[0] == object).collect()
    }

    fn summary(&self) -> serde_json::Value {
        serde_json::from_str(&self.file("summary.json")).expect("summary.json is JSON")
    }

    fn report_row(&self, relative: &str, key: &str) -> String {
        self.file(relative)
            .lines()
            .find_map(|line| line.strip_prefix(&format!("{}\t", key)))
            .unwrap_or_else(|| panic!("{}: {} has no {} row", self.name, relative, key))
            .to_string()
    }

    // ECO sessions in the order they ran: session name and mode
    fn sessions(&self) -> Vec<(String, String)> {
        read(&self.folder.join("sessions.log"))
            .lines()
            .filter_map(|line| {
                let words: Vec<&str> = line.split_whitespace().collect();
                (words.first() == Some(&"eco")).then(|| (words[1].to_string(), words[2].to_string()))
            })
            .collect()
    }

    fn routed(&self, session: &str) -> usize {
        self.sessions()
            .iter()
            .filter(|(name, mode)| name == session && mode == "edits")
            .count()
    }

    fn context(&self) -> String {
        let optional = |relative: &str| {
            std::fs::read_to_string(self.output.join(relative)).unwrap_or_else(|_| "(none)\n".to_string())
        };
        format!(
            "{}\nchanges:\n{}declined:\n{}sessions: {:?}\n{}",
            self.name,
            optional("changes.tsv"),
            optional("declined.tsv"),
            self.sessions(),
            self.exit.text()
        )
    }
}

fn names(text: &str, name: &str) -> bool {
    text.split(|c: char| !(c.is_ascii_alphanumeric() || c == '_' || c == '/'))
        .any(|word| word == name)
}

// The stand-in writes each edit line it applied into its database, so the
// delivered database holds exactly the delivered list.
fn check_database_matches_list(run: &Run, problems: &mut Problems) {
    problems.check(run.edits("design.odb") == run.edits("changes.tsv"), || {
        format!(
            "{}: the delivered database holds other edits than changes.tsv:\n{}",
            run.name,
            run.file("design.odb")
        )
    });
}

fn check_backoff_route(run: &Run, object: &str, net: &str, problems: &mut Problems) {
    let rows = run.rows_of(object);
    problems.check(
        rows.iter()
            .any(|row| row.len() == 5 && row[1] == "remove_buffer" && row[2] == "backoff_route" && names(&row[4], net)),
        || format!("{}: the removal of {} is not declined backoff_route naming {}: {:?}", run.name, object, net, rows),
    );
}

// ============================================================================
// Opens in a round
// ============================================================================

#[test]
fn every_removal_is_delivered_without_an_open() {
    let run = run("routed", "routed", false);
    assert_eq!(run.exit.code, 0, "{}", run.context());
    let mut problems = Problems::default();
    for inst in ["b1", "b2", "b4"] {
        problems.check(run.removed("changes.tsv", inst), || format!("{} is not removed:\n{}", inst, run.context()));
    }
    problems.finish();
}

// Round 1 leaves nL, the kept net of b4's removal, without a wire. The
// removal is reverted and the rest of the list is delivered.
#[test]
fn open_on_the_net_of_a_removal_reverts_that_removal() {
    let run = run("removal", "removal", false);
    assert_eq!(run.exit.code, 0, "{}", run.context());
    let mut problems = Problems::default();
    problems.check(run.removed("rounds/round_1/changes.tsv", "b4"), || {
        format!("round 1 does not remove b4:\n{}", run.context())
    });
    problems.check(run.report_row("rounds/round_1/eco/eco.tsv", "nets_unrouted") == "nL", || {
        format!("round 1 does not report nL open:\n{}", run.context())
    });
    check_backoff_route(&run, "b4", "nL", &mut problems);
    problems.check(!run.removed("changes.tsv", "b4"), || format!("b4 is still removed:\n{}", run.context()));
    for inst in ["b1", "b2"] {
        problems.check(run.removed("changes.tsv", inst), || {
            format!("{}, off the open net, is not delivered:\n{}", inst, run.context())
        });
    }
    problems.check(run.lines_of("changes.tsv", "swap", "s").len() == 1, || {
        format!("the swap of s is not delivered:\n{}", run.context())
    });
    problems.check(run.summary()["status"] == "passed", || format!("status is not passed:\n{}", run.context()));
    check_database_matches_list(&run, &mut problems);
    problems.finish();
}

// Round 1 leaves nT open while b1 is removed. Every line of the tree of
// nT goes, b2's removal and the reroute of nT included, and the tree of nL
// is delivered whole.
#[test]
fn open_on_the_net_of_a_tree_reverts_the_tree_as_a_group() {
    let run = run("tree", "tree", true);
    assert_eq!(run.exit.code, 0, "{}", run.context());
    let mut problems = Problems::default();
    let round = run.edits("rounds/round_1/changes.tsv");
    let group_of = |kind: &str, object: &str| {
        round
            .iter()
            .find(|fields| fields[0] == kind && fields[2] == object)
            .map(|fields| fields[1].clone())
    };
    let tree = group_of("remove_buffer", "b1");
    let other = group_of("remove_buffer", "b4");
    problems.check(
        tree.as_deref().map_or(false, |group| group != "0") && other.as_deref().map_or(false, |group| group != "0") && tree != other,
        || format!("round 1 does not rebuild the trees of nT and nL apart:\n{}", run.context()),
    );
    let tree_lines: Vec<&Vec<String>> = round.iter().filter(|fields| Some(&fields[1]) == tree.as_ref()).collect();
    let other_lines: Vec<&Vec<String>> = round.iter().filter(|fields| Some(&fields[1]) == other.as_ref()).collect();
    problems.check(tree_lines.len() >= 2, || format!("the tree of nT has one line:\n{}", run.context()));

    let delivered = run.edits("changes.tsv");
    for line in &tree_lines {
        problems.check(
            !delivered.iter().any(|fields| fields[0] == line[0] && fields[2..] == line[2..]),
            || format!("{:?} of the reverted tree is delivered:\n{}", line, run.context()),
        );
        problems.check(!run.rows_of(&line[2]).is_empty(), || {
            format!("{:?} of the reverted tree is not declined:\n{}", line, run.context())
        });
    }
    for line in &other_lines {
        problems.check(
            delivered.iter().any(|fields| fields[0] == line[0] && fields[2..] == line[2..]),
            || format!("{:?} of the tree of nL is not delivered:\n{}", line, run.context()),
        );
    }
    let route_rows: Vec<Vec<String>> = run
        .declined()
        .into_iter()
        .filter(|row| row[2] == "backoff_route" && names(&row[4], "nT"))
        .collect();
    problems.check(
        route_rows.iter().any(|row| tree_lines.iter().any(|line| line[2] == row[0])),
        || format!("no line of the tree is declined backoff_route naming nT:\n{}", run.context()),
    );
    check_database_matches_list(&run, &mut problems);
    problems.finish();
}

// ============================================================================
// Opens in the final replay
// ============================================================================

// Round 1 backs off b4, and the final replay of the rest leaves nT open.
// The routing check fails, the repair reverts the removals on nT and its
// replay passes, so the repaired list is delivered instead.
#[test]
fn open_in_the_final_replay_fails_routing_and_the_list_is_repaired() {
    let run = run("final", "final", false);
    assert_eq!(run.exit.code, 0, "{}", run.context());
    let mut problems = Problems::default();
    problems.check(run.routed("final") == 1 && run.routed("repair") == 1, || {
        format!("the final list and the repaired list are not replayed once each:\n{}", run.context())
    });
    problems.check(run.removed("final/changes.tsv", "b1") && run.removed("final/changes.tsv", "b2"), || {
        format!("the final list does not remove b1 and b2:\n{}", run.context())
    });
    problems.check(run.report_row("final/eco/eco.tsv", "nets_unrouted") == "nT", || {
        format!("the final replay does not report nT open:\n{}", run.context())
    });
    for inst in ["b1", "b2"] {
        problems.check(!run.removed("changes.tsv", inst), || {
            format!("{} is removed in the delivered list:\n{}", inst, run.context())
        });
        check_backoff_route(&run, inst, "nT", &mut problems);
    }
    problems.check(run.lines_of("changes.tsv", "swap", "s").len() == 1, || {
        format!("the swap of s is not delivered:\n{}", run.context())
    });
    problems.check(run.summary()["status"] == "passed", || format!("status is not passed:\n{}", run.context()));
    check_database_matches_list(&run, &mut problems);
    problems.finish();
}

// The repaired list leaves nT open too. No round passed, so the empty list
// is delivered with exit code 1, and the dropped swap is declined with
// reason final_replay.
#[test]
fn open_left_by_the_repair_falls_back_to_the_empty_list() {
    let run = run("final_repair", "final_repair", false);
    assert_eq!(run.exit.code, 1, "{}", run.context());
    let mut problems = Problems::default();
    problems.check(run.routed("final") == 1 && run.routed("repair") == 1, || {
        format!("the final list and the repaired list are not replayed once each:\n{}", run.context())
    });
    problems.check(run.edits("changes.tsv").is_empty(), || {
        format!("the delivered list is not empty:\n{}", run.context())
    });
    problems.check(run.summary()["status"] == "fell_back", || {
        format!("status is not fell_back:\n{}", run.context())
    });
    let rows = run.rows_of("s");
    problems.check(
        rows.iter().any(|row| row.len() == 5 && row[2] == "final_replay"),
        || format!("the swap of s is not declined final_replay: {:?}", rows),
    );
    check_database_matches_list(&run, &mut problems);
    problems.finish();
}

// ============================================================================
// Rows of eco.tsv
// ============================================================================

// The cutting stand-in with nothing to cut runs as the plain one does.
#[test]
fn complete_reports_pass_through_the_cutting_stand_in() {
    let run = run_cut("cut_nothing", "routed", "");
    assert_eq!(run.exit.code, 0, "{}", run.context());
    for key in ["route_violations", "protected_changed", "check_placement"] {
        run.report_row("rounds/round_1/eco/eco.tsv", key);
    }
}

// A report without one of the rows that every session writes fails its
// session, so the run stops with exit code 4 and names the row. The final
// replay runs only where round 1 backs something off (case removal).
#[test]
fn report_without_an_always_written_row_fails_the_session() {
    let cases = [
        ("round_route_violations", "routed", "*/rounds/round_1/*", "route_violations"),
        ("round_protected_changed", "routed", "*/rounds/round_1/*", "protected_changed"),
        ("round_check_placement", "routed", "*/rounds/round_1/*", "check_placement"),
        ("final_protected_changed", "removal", "*/final/*", "protected_changed"),
        ("noise_route_violations", "routed", "*/noise/*", "route_violations"),
    ];
    let mut problems = Problems::default();
    for (name, rules, session, key) in cases {
        let run = run_cut(name, rules, &format!("{}\t{}\n", session, key));
        let report = format!("{}\n{}", run.exit.stdout, run.exit.stderr);
        problems.check(run.exit.code == 4, || format!("{}: exit {}, not 4:\n{}", name, run.exit.code, run.context()));
        problems.check(names(&report, key), || format!("{}: the message does not name {}:\n{}", name, key, report));
        for delivered in ["changes.tsv", "summary.json"] {
            problems.check(!run.output.join(delivered).exists(), || {
                format!("{}: {} is delivered after the session failed:\n{}", name, delivered, run.context())
            });
        }
    }
    problems.finish();
}
