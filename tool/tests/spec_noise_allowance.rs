// ----------------------------------------------------------------------------
// spec_noise_allowance.rs : final setup judged by each scene's no-edit fall
// ----------------------------------------------------------------------------

mod common;

use serde_json::Value;

use common::{Bench, Exit};

// The bench starts with setup WNS 20 ps at dout2 in every scene and TNS 0,
// so every setup bar floor is 20 ps unless a case moves the start. dout2 is
// driven through u5, which takes no option, so no edit lies in its fan-in
// cone and the rounds let its fall pass inside the 10 ps guard. The final
// judgement then uses the no-edit reroute that the run measures.
fn run(name: &str, case: &str) -> (Bench, Exit) {
    let bench = Bench::new(
        name,
        &format!("spec_noise_allowance/{}", case),
        1,
        "[guard]\nsetup = 10\nhold  = 5\n",
    );
    let exit = bench.run();
    (bench, exit)
}

struct Accepted {
    scene: String,
    endpoint: String,
    slack: f64,
    bar: f64,
    loss: f64,
}

fn accepted(summary: &Value) -> Vec<Accepted> {
    summary["noise_accepted"]
        .as_array()
        .unwrap_or_else(|| panic!("noise_accepted is not a list: {}", summary["noise_accepted"]))
        .iter()
        .map(|entry| {
            let number = |key: &str| {
                entry[key]
                    .as_f64()
                    .unwrap_or_else(|| panic!("noise_accepted entry without {}: {}", key, entry))
            };
            Accepted {
                scene: entry["scene"].as_str().expect("scene").to_string(),
                endpoint: entry["endpoint"].as_str().expect("endpoint").to_string(),
                slack: number("slack"),
                bar: number("bar"),
                loss: number("loss"),
            }
        })
        .collect()
}

fn near(value: f64, expected: f64) -> bool {
    (value - expected).abs() < 1e-6
}

// The one accepted endpoint, with its figures.
fn assert_accepted(summary: &Value, scene: &str, endpoint: &str, slack: f64, bar: f64, loss: f64) {
    let list = accepted(summary);
    assert_eq!(list.len(), 1, "noise_accepted: {}", summary["noise_accepted"]);
    let entry = &list[0];
    assert_eq!((entry.scene.as_str(), entry.endpoint.as_str()), (scene, endpoint));
    assert!(near(entry.slack, slack), "slack {} where {} was expected", entry.slack, slack);
    assert!(near(entry.bar, bar), "bar {} where {} was expected", entry.bar, bar);
    assert!(near(entry.loss, loss), "own loss {} where {} was expected", entry.loss, loss);
}

fn assert_not_accepted(summary: &Value, endpoint: &str) {
    assert!(
        accepted(summary).iter().all(|entry| entry.endpoint != endpoint),
        "{} was accepted as noise: {}",
        endpoint,
        summary["noise_accepted"]
    );
}

// wns and tns of a scene's allowance; a null entry allows nothing.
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

fn assert_allowance(summary: &Value, scene: &str, wns: f64, tns: f64) {
    let (found_wns, found_tns) = allowance(summary, scene);
    assert!(
        near(found_wns, wns) && near(found_tns, tns),
        "noise_allowance.{} is wns {} tns {}, expected wns {} tns {}",
        scene,
        found_wns,
        found_tns,
        wns,
        tns
    );
}

fn assert_passed(bench: &Bench, exit: &Exit) -> Value {
    assert_eq!(exit.code, 0, "{}", exit.text());
    let summary = bench.summary();
    assert_eq!(summary["status"], "passed");
    assert!(!bench.edits("changes.tsv").is_empty(), "the list was not delivered");
    assert!(!bench.output.join("rerun").exists(), "a passing run was run again");
    summary
}

// A setup endpoint outside its allowance is a miss, which goes to the one
// repair and, with nothing in dout2's cone to revert, to the fall-back.
fn assert_refused(bench: &Bench, exit: &Exit, endpoint: &str) -> Value {
    assert_eq!(exit.code, 1, "{}", exit.text());
    let summary = bench.summary();
    assert_eq!(summary["status"], "fell_back");
    assert_not_accepted(&summary, endpoint);
    assert!(bench.output.join("repair").is_dir(), "the failed final replay was not repaired");
    summary
}

// ============================================================================
// Own loss of an endpoint
// ============================================================================

// dout starts at 25 ps in func/slow. The no-edit reroute takes it to 15 ps,
// so the scene's WNS may fall by 5 ps, and takes 3 ps from dout2. dout2
// falls 3.01 ps in the routed sessions: its own loss and the 0.01 ps that
// counts as meeting a floor.
#[test]
fn endpoint_fall_within_its_own_loss_is_accepted() {
    let (bench, exit) = run("noise_allowance_own_in", "own_loss_in");
    let summary = assert_passed(&bench, &exit);
    assert_accepted(&summary, "func/slow", "dout2", 16.99, 20.0, 3.0);
    assert_allowance(&summary, "func/slow", 5.0, 0.0);
}

// The same with a fall of 3.02 ps, well inside the scene's 5 ps but past
// dout2's own 3 ps by more than the tolerance.
#[test]
fn endpoint_fall_past_its_own_loss_is_a_miss_inside_the_scene_allowance() {
    let (bench, exit) = run("noise_allowance_own_out", "own_loss_out");
    let summary = assert_refused(&bench, &exit, "dout2");
    assert_allowance(&summary, "func/slow", 5.0, 0.0);
}

// ============================================================================
// Scene figures
// ============================================================================

// dout2 and dout3 start at -5 ps in func/slow: WNS -5 and TNS -10 ps. The
// no-edit reroute lifts dout3 to -4 and drops dout2 to -8, so WNS may fall
// by |-8 - (-5)| = 3 ps and TNS by |-12 - (-10)| = 2 ps, and dout2's own
// move is 3 ps. A fall of 2.01 ps at dout2 moves TNS by 2.01.
#[test]
fn tns_fall_at_its_allowance_is_accepted() {
    let (bench, exit) = run("noise_allowance_tns_in", "tns_in");
    let summary = assert_passed(&bench, &exit);
    assert_accepted(&summary, "func/slow", "dout2", -7.01, -5.0, 3.0);
    assert_allowance(&summary, "func/slow", 3.0, 2.0);
}

// A fall of 2.02 ps at dout2 is within its own loss and the WNS allowance,
// but moves TNS 0.02 ps past its allowance, so the scene is outside.
#[test]
fn tns_fall_past_its_allowance_refuses_an_endpoint_within_its_own_loss() {
    let (bench, exit) = run("noise_allowance_tns_out", "tns_out");
    let summary = assert_refused(&bench, &exit, "dout2");
    assert_allowance(&summary, "func/slow", 3.0, 2.0);
}

// The no-edit reroute lifts func/slow's WNS from 20 to 22 ps. A reroute
// moves slack either way, so the scene may lose |22 - 20| = 2 ps of WNS,
// and dout2's own move is 2 ps. dout2 falls 2.01 ps below its bar: the
// size of the move and the 0.01 ps that counts as meeting a floor.
#[test]
fn scene_whose_wns_rose_in_the_no_edit_reroute_is_allowed_the_size_of_the_rise() {
    let (bench, exit) = run("noise_allowance_wns_rose", "wns_rose_in");
    let summary = assert_passed(&bench, &exit);
    assert_accepted(&summary, "func/slow", "dout2", 17.99, 20.0, 2.0);
    assert_allowance(&summary, "func/slow", 2.0, 0.0);
}

// The same rise with a fall of 2.02 ps, past the 2 ps allowance by more
// than the tolerance.
#[test]
fn fall_past_the_size_of_a_wns_rise_is_a_miss() {
    let (bench, exit) = run("noise_allowance_wns_rose_out", "wns_rose_out");
    let summary = assert_refused(&bench, &exit, "dout2");
    assert_allowance(&summary, "func/slow", 2.0, 0.0);
}

// dout2 and dout3 start at -5 ps in func/slow. The no-edit reroute drops
// dout2 to -9 and lifts dout3 to +2, so WNS may fall by 4 ps and TNS, which
// rose from -10 to -9 ps, by 1 ps. dout2's own move is 4 ps. A fall of
// 1.01 ps at dout2 takes TNS to -11.01 ps, at its allowance and the
// tolerance.
#[test]
fn scene_whose_tns_rose_in_the_no_edit_reroute_is_allowed_the_size_of_the_rise() {
    let (bench, exit) = run("noise_allowance_tns_rose", "tns_rose_in");
    let summary = assert_passed(&bench, &exit);
    assert_accepted(&summary, "func/slow", "dout2", -6.01, -5.0, 4.0);
    assert_allowance(&summary, "func/slow", 4.0, 1.0);
}

// A fall of 1.02 ps at dout2 is within its own move and the WNS allowance,
// but takes TNS 0.02 ps past the size of its rise.
#[test]
fn tns_fall_past_the_size_of_a_tns_rise_refuses_an_endpoint_within_its_own_move() {
    let (bench, exit) = run("noise_allowance_tns_rose_out", "tns_rose_out");
    let summary = assert_refused(&bench, &exit, "dout2");
    assert_allowance(&summary, "func/slow", 4.0, 1.0);
}

// WNS is the least setup slack even where it is positive. Every setup slack
// of func/slow is 100 ps higher, so WNS is dout2 at 120 ps, its bar floor is
// 120 ps, and the no-edit reroute's 3 ps fall there is the WNS allowance.
#[test]
fn positive_wns_far_above_zero_is_allowed_its_no_edit_fall() {
    let (bench, exit) = run("noise_allowance_high_wns", "high_wns");
    let summary = assert_passed(&bench, &exit);
    assert_accepted(&summary, "func/slow", "dout2", 117.5, 120.0, 3.0);
    assert_allowance(&summary, "func/slow", 3.0, 0.0);
}

// No endpoint fails setup in either timing of the other scenes, and the
// no-edit reroute moves none of them, so they are allowed nothing.
#[test]
fn scenes_the_no_edit_reroute_did_not_move_are_allowed_nothing() {
    let (bench, exit) = run("noise_allowance_other_scenes", "own_loss_in");
    let summary = assert_passed(&bench, &exit);
    for scene in ["func/fast", "test/slow", "test/fast"] {
        assert_allowance(&summary, scene, 0.0, 0.0);
    }
}

// ============================================================================
// Misses never accepted
// ============================================================================

// func/slow is within its setup noise, and dout2's fall alone would be
// accepted, but a slew that passes its limit at ob2/Y is a new electrical
// violation.
#[test]
fn electrical_miss_is_never_accepted() {
    let (bench, exit) = run("noise_allowance_electric", "electric");
    assert_eq!(exit.code, 1, "{}", exit.text());
    let summary = bench.summary();
    assert_eq!(summary["status"], "fell_back");
    assert!(bench.output.join("repair").is_dir(), "the failed final replay was not repaired");
}
