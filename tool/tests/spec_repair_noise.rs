// ----------------------------------------------------------------------------
// spec_repair_noise.rs : repaired replay judged by its own no-edit reroute
// ----------------------------------------------------------------------------

mod common;

use serde_json::Value;

use common::{edit_rows, read, Bench, Exit};

// The recovery steps give swaps of u3, u0 and u1 to R. Round 1 fails on u3
// and backs it off, and except in final_passes the final replay of u0 and
// u1 misses ram0/D, so the repair reverts u1 and replays u0 alone. dout2
// starts at 20 ps, the WNS of every scene, and lies in no edit's cone.
fn run(name: &str, case: &str) -> (Bench, Exit) {
    let bench = Bench::new(
        name,
        &format!("spec_repair_noise/{}", case),
        1,
        "[guard]\nsetup = 10\nhold  = 5\n",
    );
    let exit = bench.run();
    (bench, exit)
}

fn near(value: f64, expected: f64) -> bool {
    (value - expected).abs() < 1e-6
}

fn swapped(rows: &[Vec<String>]) -> Vec<String> {
    rows.iter()
        .filter(|fields| fields[0] == "swap")
        .map(|fields| fields[2].clone())
        .collect()
}

// ECO sessions of one name and mode, each with the line count of its list
fn sessions(bench: &Bench, name: &str, mode: &str) -> Vec<usize> {
    read(&bench.log)
        .lines()
        .filter_map(|line| {
            let words: Vec<&str> = line.split_whitespace().collect();
            if words.len() >= 4 && words[0] == "eco" && words[1] == name && words[2] == mode {
                Some(words[3].parse().expect("line count of an ECO session"))
            } else {
                None
            }
        })
        .collect()
}

// ============================================================================
// Noise files
// ============================================================================

fn noise(bench: &Bench, relative: &str) -> Value {
    serde_json::from_str(&bench.file(relative))
        .unwrap_or_else(|error| panic!("{} is not JSON: {}", relative, error))
}

fn figure(bench: &Bench, relative: &str, scene: &str, key: &str) -> f64 {
    let json = noise(bench, relative);
    json["scenes"][scene][key]
        .as_f64()
        .unwrap_or_else(|| panic!("{} has no scenes.{}.{}: {}", relative, scene, key, json["scenes"][scene]))
}

fn assert_figure(bench: &Bench, relative: &str, scene: &str, key: &str, expected: f64) {
    let found = figure(bench, relative, scene, key);
    assert!(
        near(found, expected),
        "{} gives scenes.{}.{} = {} where {} was expected",
        relative,
        scene,
        key,
        found,
        expected
    );
}

// setup_move of one endpoint and scene in a noise_endpoints.tsv
fn setup_move(bench: &Bench, relative: &str, scene: &str, endpoint: &str) -> f64 {
    let text = bench.file(relative);
    let mut lines = text.lines();
    assert_eq!(lines.next(), Some("scene\tendpoint\tsetup_move\thold_move"), "{}", relative);
    lines
        .map(|line| line.split('\t').collect::<Vec<&str>>())
        .find(|fields| fields.len() == 4 && fields[0] == scene && fields[1] == endpoint)
        .map(|fields| fields[2].parse().expect("setup_move"))
        .unwrap_or_else(|| panic!("{} has no line for {} {}:\n{}", relative, scene, endpoint, text))
}

fn assert_move(bench: &Bench, relative: &str, scene: &str, endpoint: &str, expected: f64) {
    let found = setup_move(bench, relative, scene, endpoint);
    assert!(
        near(found, expected),
        "{} moves {} at {} by {} where {} was expected",
        relative,
        endpoint,
        scene,
        found,
        expected
    );
}

// ============================================================================
// Summary
// ============================================================================

fn allowance(summary: &Value, scene: &str) -> (f64, f64) {
    let entry = &summary["noise_allowance"][scene];
    if entry.is_null() {
        return (0.0, 0.0);
    }
    let number = |key: &str| {
        entry[key]
            .as_f64()
            .unwrap_or_else(|| panic!("noise_allowance.{} has no {}: {}", scene, key, entry))
    };
    (number("wns"), number("tns"))
}

fn accepted(summary: &Value, scene: &str, endpoint: &str) -> Option<(f64, f64, f64)> {
    summary["noise_accepted"]
        .as_array()
        .unwrap_or_else(|| panic!("noise_accepted is not a list: {}", summary["noise_accepted"]))
        .iter()
        .find(|entry| entry["scene"] == scene && entry["endpoint"] == endpoint)
        .map(|entry| {
            let number = |key: &str| entry[key].as_f64().unwrap_or_else(|| panic!("no {}: {}", key, entry));
            (number("slack"), number("bar"), number("loss"))
        })
}

fn assert_passed(bench: &Bench, exit: &Exit) -> Value {
    assert_eq!(exit.code, 0, "{}", exit.text());
    let summary = bench.summary();
    assert_eq!(summary["status"], "passed");
    summary
}

fn assert_fell_back(bench: &Bench, exit: &Exit) -> Value {
    assert_eq!(exit.code, 1, "{}", exit.text());
    let summary = bench.summary();
    assert_eq!(summary["status"], "fell_back");
    summary
}

// ============================================================================
// Setup judged by the second reroute
// ============================================================================

// At func/slow the final list's reroute moves dout2 by 2 ps and the repaired
// list's by 5 ps. The repaired replay takes 4 ps from dout2 and from the
// scene's WNS, past the first reroute's moves but within the second's.
#[test]
fn repaired_replay_within_its_own_no_edit_moves_passes() {
    let (bench, exit) = run("repair_noise_within_own", "within_own");
    assert_passed(&bench, &exit);
    assert_eq!(swapped(&bench.edits("changes.tsv")), vec!["u0"], "the rebuilt list was not delivered");
    assert_eq!(swapped(&bench.edits("final/changes.tsv")), vec!["u0", "u1"]);
    assert!(!bench.output.join("rerun").exists(), "a passing run was run again");
}

// The repaired list's reroute becomes the run's measured noise, at the top
// of the run folder and in noise/, and the final list's goes to final/noise/.
#[test]
fn passing_repair_makes_its_reroute_the_measured_noise() {
    let (bench, exit) = run("repair_noise_files", "within_own");
    assert_passed(&bench, &exit);

    assert_figure(&bench, "noise.json", "func/slow", "setup", 5.0);
    assert_figure(&bench, "noise.json", "func/slow", "wns_replay", 15.0);
    assert_figure(&bench, "noise.json", "test/slow", "setup", 1.0);
    assert_move(&bench, "noise_endpoints.tsv", "func/slow", "dout2", -5.0);

    assert_figure(&bench, "noise/noise.json", "func/slow", "setup", 5.0);
    assert_move(&bench, "noise/noise_endpoints.tsv", "func/slow", "dout2", -5.0);

    assert_figure(&bench, "final/noise/noise.json", "func/slow", "setup", 2.0);
    assert_figure(&bench, "final/noise/noise.json", "test/slow", "setup", 3.0);
    assert_move(&bench, "final/noise/noise_endpoints.tsv", "func/slow", "dout2", -2.0);
    assert_move(&bench, "final/noise/noise_endpoints.tsv", "test/slow", "dout2", -3.0);
}

// The summary's allowances are the second reroute's in every scene, also
// where the first moved a scene further (test/slow: 3 ps against 1 ps), and
// each accepted endpoint's loss is its own move there.
#[test]
fn summary_allowance_of_a_repaired_result_comes_from_its_own_reroute() {
    let (bench, exit) = run("repair_noise_allowance", "within_own");
    let summary = assert_passed(&bench, &exit);

    let mut problems = common::Problems::default();
    for (scene, wns) in [("func/slow", 5.0), ("test/slow", 1.0), ("func/fast", 0.0), ("test/fast", 0.0)] {
        let (found_wns, found_tns) = allowance(&summary, scene);
        problems.check(near(found_wns, wns) && near(found_tns, 0.0), || {
            format!("noise_allowance.{} is wns {} tns {}, expected wns {} tns 0", scene, found_wns, found_tns, wns)
        });
    }
    for (scene, slack, loss) in [("func/slow", 16.0, 5.0), ("test/slow", 19.5, 1.0)] {
        let found = accepted(&summary, scene, "dout2");
        problems.check(
            found.map_or(false, |(s, b, l)| near(s, slack) && near(b, 20.0) && near(l, loss)),
            || {
                format!(
                    "dout2 at {} accepted as {:?} (slack, bar, loss), expected ({}, 20, {}): {}",
                    scene, found, slack, loss, summary["noise_accepted"]
                )
            },
        );
    }
    problems.finish();
}

// At func/slow the final list's reroute moves dout2 by 5 ps and the repaired
// list's by 2 ps. The repaired replay's 4 ps fall is within the first but
// past the second, and nothing in dout2's cone can be reverted.
#[test]
fn repaired_replay_within_the_final_lists_moves_only_falls_back() {
    let (bench, exit) = run("repair_noise_within_final_only", "within_final_only");
    let summary = assert_fell_back(&bench, &exit);
    assert!(bench.edits("changes.tsv").is_empty(), "{:?}", bench.edits("changes.tsv"));
    assert!(
        accepted(&summary, "func/slow", "dout2").is_none(),
        "dout2 was accepted as noise: {}",
        summary["noise_accepted"]
    );

    let dropped: Vec<Vec<String>> = bench.declined().into_iter().filter(|row| row[2] == "final_replay").collect();
    assert!(
        dropped.iter().any(|row| row[0] == "u0" && row[4].contains("dout2")),
        "the swap of u0 is not dropped with the endpoint that forced it: {:?}",
        dropped
    );
    let report = format!("{}{}", exit.stdout, exit.stderr);
    assert!(report.contains("dout2"), "the endpoint is not reported:\n{}", report);
}

// The final list's reroute stays the measured noise and the second stays in
// repair/noise/.
#[test]
fn failed_repair_keeps_the_final_lists_reroute_as_the_measured_noise() {
    let (bench, exit) = run("repair_noise_kept", "within_final_only");
    assert_fell_back(&bench, &exit);

    assert_figure(&bench, "noise.json", "func/slow", "setup", 5.0);
    assert_move(&bench, "noise_endpoints.tsv", "func/slow", "dout2", -5.0);
    assert_figure(&bench, "noise/noise.json", "func/slow", "setup", 5.0);

    assert_figure(&bench, "repair/noise/noise.json", "func/slow", "setup", 2.0);
    assert_move(&bench, "repair/noise/noise_endpoints.tsv", "func/slow", "dout2", -2.0);
}

// ============================================================================
// Sessions
// ============================================================================

// One no-edit session for the final list (u0 and u1) and exactly one for
// the repaired list (u0), whether the repaired replay passes or fails.
#[test]
fn repaired_list_gets_exactly_one_no_edit_reroute_of_its_own() {
    let mut problems = common::Problems::default();
    for case in ["within_own", "within_final_only"] {
        let (bench, exit) = run(&format!("repair_noise_sessions_{}", case), case);
        problems.check(exit.code == 0 || exit.code == 1, || format!("{}: {}", case, exit.text()));
        let final_lines = edit_rows(&bench.file("final/changes.tsv")).len();
        let final_list = sessions(&bench, "noise", "no_edits");
        problems.check(final_list == vec![final_lines], || {
            format!("{}: no-edit sessions of the final list {:?}, expected [{}]", case, final_list, final_lines)
        });
        let repaired = sessions(&bench, "repair_noise", "no_edits");
        problems.check(repaired == vec![1], || {
            format!(
                "{}: no-edit sessions in repair/noise/ {:?}, expected one of the one-line repaired list: {:?}",
                case,
                repaired,
                bench.sessions()
            )
        });
        let replays = sessions(&bench, "repair", "edits");
        problems.check(replays == vec![1], || format!("{}: repaired replays {:?}", case, replays));
    }
    problems.finish();
}

// A final replay that passes needs no repair and no second reroute, and its
// list's reroute is the measured noise in noise/.
#[test]
fn passing_final_replay_runs_no_second_reroute() {
    let (bench, exit) = run("repair_noise_final_passes", "final_passes");
    assert_passed(&bench, &exit);
    assert_eq!(swapped(&bench.edits("changes.tsv")), vec!["u0", "u1"]);
    assert_eq!(sessions(&bench, "noise", "no_edits"), vec![2], "{:?}", bench.sessions());
    assert!(sessions(&bench, "repair_noise", "no_edits").is_empty(), "{:?}", bench.sessions());
    assert!(sessions(&bench, "repair", "edits").is_empty(), "{:?}", bench.sessions());
    assert!(!bench.output.join("repair").exists(), "a passing final replay was repaired");
    assert_figure(&bench, "noise.json", "func/slow", "setup", 2.0);
    assert_figure(&bench, "noise/noise.json", "func/slow", "setup", 2.0);
}

// ============================================================================
// Slew noise of both reroutes
// ============================================================================

// ob2/Y starts past its slew limit, so the repaired replay may raise it by
// the margin: 16 ps, or the larger slew noise of the two reroutes. The
// repaired replay raises it 25 ps. Setup is met throughout.
#[test]
fn slew_margin_takes_the_repaired_reroutes_larger_noise() {
    let (bench, exit) = run("repair_noise_slew_own", "slew_own_larger");
    assert_passed(&bench, &exit);
    assert_eq!(swapped(&bench.edits("changes.tsv")), vec!["u0"]);
    assert_figure(&bench, "noise.json", "func/slow", "slew_noise", 30.0);
    assert_figure(&bench, "final/noise/noise.json", "func/slow", "slew_noise", 20.0);
}

// The final list's reroute raised ob2/Y by 30 ps and the repaired list's by
// 20 ps. The larger still counts, while noise.json is the second reroute's.
#[test]
fn slew_margin_keeps_the_final_lists_larger_noise() {
    let (bench, exit) = run("repair_noise_slew_final", "slew_final_larger");
    assert_passed(&bench, &exit);
    assert_eq!(swapped(&bench.edits("changes.tsv")), vec!["u0"]);
    assert_figure(&bench, "noise.json", "func/slow", "slew_noise", 20.0);
    assert_figure(&bench, "final/noise/noise.json", "func/slow", "slew_noise", 30.0);
}

// Slew noise of 20 and 22 ps leaves a 22 ps margin, which the 25 ps rise
// passes, so the run falls back with the first reroute as its noise.
#[test]
fn slew_past_both_reroutes_falls_back() {
    let (bench, exit) = run("repair_noise_slew_beyond", "slew_beyond_both");
    assert_fell_back(&bench, &exit);
    assert!(bench.edits("changes.tsv").is_empty(), "{:?}", bench.edits("changes.tsv"));
    assert_figure(&bench, "noise.json", "func/slow", "slew_noise", 20.0);
    assert_figure(&bench, "repair/noise/noise.json", "func/slow", "slew_noise", 22.0);
}
