// ----------------------------------------------------------------------------
// spec_fallback.rs : final replay repaired once, then the fall-back
// ----------------------------------------------------------------------------

mod common;

use common::{edit_rows, Bench, Exit};

// The recovery steps give swaps of u3, u0 and u1 to R. In every case the
// first round fails on u3 and backs it off, so u0 and u1 go to the final
// replay unrouted.
fn run(name: &str, case: &str, rounds: u32) -> (Bench, Exit) {
    let bench = Bench::new(name, case, rounds, "[guard]\nsetup = 10\nhold  = 5\n");
    let exit = bench.run();
    (bench, exit)
}

fn swapped(rows: &[Vec<String>]) -> Vec<String> {
    rows.iter()
        .filter(|fields| fields[0] == "swap")
        .map(|fields| fields[2].clone())
        .collect()
}

fn routed(bench: &Bench, session: &str) -> usize {
    bench
        .sessions()
        .iter()
        .filter(|(name, mode)| name == session && mode == "edits")
        .count()
}

// The final replay misses ram0/D with u1 in R. The repair reverts u1 and
// the repaired list, u0 alone, replays once and passes.
#[test]
fn failed_final_replay_is_repaired_and_replayed_once() {
    let (bench, exit) = run("fallback_repaired", "spec_fallback/repaired", 1);
    assert_eq!(exit.code, 0, "{}", exit.text());
    assert_eq!(swapped(&edit_rows(&bench.file("rounds/round_1/changes.tsv"))), vec!["u3", "u0", "u1"]);
    assert_eq!(routed(&bench, "final"), 1, "{:?}", bench.sessions());
    assert_eq!(routed(&bench, "repair"), 1, "the repaired list is not replayed exactly once: {:?}", bench.sessions());
    assert_eq!(routed(&bench, "fallback"), 0, "{:?}", bench.sessions());

    assert_eq!(swapped(&bench.edits("changes.tsv")), vec!["u0"]);
    assert_eq!(bench.summary()["status"], "passed");
    let declined = bench.declined();
    assert!(
        declined
            .iter()
            .any(|row| row[0] == "u1" && row[2] == "backoff_setup" && row[3] == "func/slow" && row[4].starts_with("ram0/D")),
        "u1 is not declined for ram0/D: {:?}",
        declined.iter().filter(|row| row[0] == "u1").collect::<Vec<_>>()
    );
}

// The repaired list fails its replay too. No round passed, so the empty
// list is delivered, with exit code 1 and the dropped edits declined with
// reason final_replay naming the endpoint that forced it.
#[test]
fn second_failure_delivers_the_empty_list_with_exit_1() {
    let (bench, exit) = run("fallback_twice", "spec_fallback/twice", 1);
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert_eq!(routed(&bench, "repair"), 1, "{:?}", bench.sessions());
    assert!(bench.edits("changes.tsv").is_empty(), "{:?}", bench.edits("changes.tsv"));
    assert_eq!(bench.summary()["status"], "fell_back");
    let declined = bench.declined();
    let dropped: Vec<&Vec<String>> = declined.iter().filter(|row| row[2] == "final_replay").collect();
    assert!(
        dropped.iter().any(|row| row[0] == "u0" && row[4].contains("ram0/D")),
        "the swap of u0 is not dropped with the endpoint that forced it: {:?}",
        dropped
    );
    let report = format!("{}{}", exit.stdout, exit.stderr);
    assert!(report.contains("ram0/D"), "the endpoint is not reported:\n{}", report);
}

// Round 2 passes with u0 and u1, the final judgement fails it on the
// measured noise, and the repair finds nothing to revert, so the list of
// that passing round is delivered with exit code 1.
#[test]
fn fall_back_delivers_the_last_list_whose_round_passed() {
    let (bench, exit) = run("fallback_passed_round", "spec_fallback/passed_round", 2);
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert!(bench.output.join("rounds/round_2").is_dir(), "round 2 did not run");
    let passed = edit_rows(&bench.file("rounds/round_2/changes.tsv"));
    assert_eq!(swapped(&passed), vec!["u0", "u1"]);
    assert_eq!(bench.edits("changes.tsv"), passed);
    assert_eq!(bench.summary()["status"], "fell_back");
}
