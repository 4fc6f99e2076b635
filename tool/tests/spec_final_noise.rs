// ----------------------------------------------------------------------------
// spec_final_noise.rs : final replay judged against the measured noise
// ----------------------------------------------------------------------------

mod common;

use serde_json::Value;

use common::Bench;

// The bench starts with setup WNS 20 ps at dout2 in every scene, so every
// setup bar floor is 20 ps. dout2 is driven through u5, which takes no
// option, so no edit lies in its fan-in cone. The no-edit reroute of the
// final list's nets moves dout2 by 3 ps at func/slow, which makes N = 3 ps
// there, and no start setup slack is below N, so the TNS allowance is 0.
fn run(name: &str, case: &str) -> Bench {
    let bench = Bench::new(name, case, 1, "[guard]\nsetup = 10\nhold  = 5\n");
    let exit = bench.run();
    let expected = if case.ends_with("within") { 0 } else { 1 };
    assert_eq!(exit.code, expected, "{}", exit.text());
    bench
}

fn accepted(summary: &Value) -> Vec<(String, String, f64, f64)> {
    summary["noise_accepted"]
        .as_array()
        .expect("noise_accepted is a list")
        .iter()
        .map(|entry| {
            (
                entry["scene"].as_str().unwrap().to_string(),
                entry["endpoint"].as_str().unwrap().to_string(),
                entry["slack"].as_f64().unwrap(),
                entry["bar"].as_f64().unwrap(),
            )
        })
        .collect()
}

#[test]
fn setup_miss_no_edit_caused_is_accepted_within_the_noise() {
    let bench = run("final_noise_within", "spec_final_noise/within");
    let summary = bench.summary();
    assert_eq!(summary["status"], "passed");
    assert_eq!(
        accepted(&summary),
        vec![("func/slow".to_string(), "dout2".to_string(), 17.5, 20.0)]
    );
    let allowance = &summary["noise_allowance"]["func/slow"];
    assert_eq!(allowance["wns"].as_f64(), Some(3.0), "{}", allowance);
    assert_eq!(allowance["tns"].as_f64(), Some(0.0), "{}", allowance);
    assert!(!bench.edits("changes.tsv").is_empty(), "the list was not delivered");
}

// The same miss 4 ps deep is within the 10 ps guard that the rounds use,
// but beyond the 3 ps measured, so the final replay fails on setup.
#[test]
fn setup_miss_beyond_the_noise_is_refused() {
    let bench = run("final_noise_beyond", "spec_final_noise/beyond");
    let summary = bench.summary();
    assert_eq!(summary["status"], "fell_back");
    assert!(
        accepted(&summary).iter().all(|(_, endpoint, _, _)| endpoint != "dout2"),
        "{:?}",
        accepted(&summary)
    );
    assert!(bench.output.join("repair").is_dir(), "the failed final replay was not repaired");
}

// func/slow is within its setup allowance, as in the first case, and its
// setup miss alone would be accepted; the hold miss at dout is not.
#[test]
fn new_hold_miss_is_never_accepted() {
    let bench = run("final_noise_hold", "spec_final_noise/hold");
    let summary = bench.summary();
    assert_eq!(summary["status"], "fell_back");
    assert!(
        accepted(&summary).iter().all(|(_, endpoint, _, _)| endpoint != "dout"),
        "{:?}",
        accepted(&summary)
    );
    let dropped: Vec<Vec<String>> = bench
        .declined()
        .into_iter()
        .filter(|row| row[2] == "final_replay")
        .collect();
    assert!(!dropped.is_empty(), "no edit was dropped for the final replay");
    assert!(
        dropped.iter().all(|row| row[4].contains("dout hold")),
        "the hold endpoint that forced the fall-back is not reported: {:?}",
        dropped
    );
}

// dout2's fan-in cone (ram0/Q, u5, ob2) holds no edited cell or net, so
// neither the rounds nor the repair have anything to revert for it.
#[test]
fn miss_outside_every_edit_cone_reverts_nothing() {
    let bench = run("final_noise_no_blame", "spec_final_noise/beyond");
    let blamed: Vec<Vec<String>> = bench
        .declined()
        .into_iter()
        .filter(|row| row[2].starts_with("backoff_") && row[4].starts_with("dout2 "))
        .collect();
    assert!(blamed.is_empty(), "edits reverted for dout2: {:?}", blamed);
}
