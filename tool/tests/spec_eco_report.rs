// ----------------------------------------------------------------------------
// spec_eco_report.rs : opens in the ECO session's report
// ----------------------------------------------------------------------------

mod common;

use common::{Bench, Exit};

// The recovery steps give swaps of u3, u0 and u1 to R. With u3 in R every
// routed list takes dout below its 20 ps bar, so round 1 backs u3 off and
// u0 and u1 go to the final replay.
const U3_MISSES_SETUP: &str = "\
effect [rf]* u3=INVx2_ASAP7_75t_R func/slow dout   setup -45
effect [rf]* u3=INVx2_ASAP7_75t_R func/slow ob/Y   setup -45
effect [rf]* u3=INVx2_ASAP7_75t_R func/slow ob/A   setup -45
effect [rf]* u3=INVx2_ASAP7_75t_R func/slow u3/Y   setup -45
effect [rf]* u3=INVx2_ASAP7_75t_R func/slow u3/A   setup -45
effect [rf]* u3=INVx2_ASAP7_75t_R func/slow ram0/Q setup -5
";

fn run(name: &str, rules: &str) -> (Bench, Exit) {
    let mut bench = Bench::new(name, "spec_fallback/repaired", 1, "[guard]\nsetup = 10\nhold  = 5\n");
    bench.case = bench.folder.join("case");
    common::write(&bench.case.join("rules.tsv"), rules);
    let exit = bench.run();
    (bench, exit)
}

fn swapped(rows: &[Vec<String>]) -> Vec<String> {
    rows.iter()
        .filter(|fields| fields[0] == "swap")
        .map(|fields| fields[2].clone())
        .collect()
}

fn report_row(text: &str, key: &str) -> String {
    text.lines()
        .find_map(|line| line.strip_prefix(&format!("{}\t", key)))
        .unwrap_or_else(|| panic!("eco.tsv has no {} row", key))
        .to_string()
}

// With no open the final replay of u0 and u1 passes.
#[test]
fn final_replay_without_opens_passes() {
    let (bench, exit) = run("eco_report_routed", U3_MISSES_SETUP);
    assert_eq!(exit.code, 0, "{}", exit.text());
    assert_eq!(swapped(&bench.edits("changes.tsv")), vec!["u0", "u1"]);
    assert_eq!(report_row(&bench.file("final/eco/eco.tsv"), "nets_unrouted"), "");
}

// The final replay leaves n3 without a wire. The routing check fails, the
// repair has no structural edit on n3 to revert, and no round passed, so
// the empty list is delivered with exit code 1.
#[test]
fn final_replay_with_an_open_net_fails_routing() {
    let rules = format!("{}open final - n3\n", U3_MISSES_SETUP);
    let (bench, exit) = run("eco_report_open_final", &rules);
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert_eq!(report_row(&bench.file("final/eco/eco.tsv"), "nets_unrouted"), "n3");
    assert!(bench.edits("changes.tsv").is_empty(), "{:?}", bench.edits("changes.tsv"));
    assert_eq!(bench.summary()["status"], "fell_back");
    assert!(
        exit.stderr.contains("final replay: 1 rerouted nets left without a wire"),
        "{}",
        exit.text()
    );
    let declined = bench.declined();
    for inst in ["u0", "u1"] {
        assert!(
            declined
                .iter()
                .any(|row| row[0] == inst && row[2] == "final_replay" && row[4].contains("left without a wire")),
            "{} is not declined for the open net: {:?}",
            inst,
            declined
        );
    }
}

// A round that leaves a net open fails as well. Only swaps touch n3, so
// nothing reverts, the round's session serves as the final replay and the
// empty list is delivered.
#[test]
fn round_with_an_open_net_fails_routing() {
    let (bench, exit) = run("eco_report_open_round", "open round_1 - n3\n");
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert!(
        exit.stderr.contains("round 1: 3 lines, 1 rerouted nets left without a wire"),
        "{}",
        exit.text()
    );
    assert!(bench.edits("changes.tsv").is_empty(), "{:?}", bench.edits("changes.tsv"));
    assert_eq!(bench.summary()["status"], "fell_back");
}
