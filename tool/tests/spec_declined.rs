// ----------------------------------------------------------------------------
// spec_declined.rs : declined list columns and reason codes
// ----------------------------------------------------------------------------

mod common;

use std::collections::{BTreeSet, HashSet};

use reclaim::declined::{self, Declines, Reason, Row};
use reclaim::estimate::{CornerData, Estimator, RouteModel};
use reclaim::graph::Graph;
use reclaim::model::{Corner, SceneTiming};
use reclaim::options;
use reclaim::protect::{Patterns, Protection};

use common::{read, scratch, write};

const REASONS: [&str; 24] = [
    "dont_touch",
    "clock",
    "macro_net",
    "port_buffer",
    "physical",
    "macro",
    "no_option",
    "dont_use",
    "resize_floor",
    "setup_floor",
    "setup_pad",
    "reroute_floor",
    "hold_floor",
    "slew",
    "cap",
    "fanout",
    "area",
    "unannotated",
    "backoff_setup",
    "backoff_hold",
    "backoff_electric",
    "backoff_route",
    "dependency",
    "final_replay",
];

const PROTECTION: [&str; 6] = ["dont_touch", "clock", "macro_net", "port_buffer", "physical", "macro"];

fn row(object: &str, option: Option<&str>, reason: &str, scene: Option<&str>, detail: &str) -> Row {
    Row {
        object: object.to_string(),
        option: option.map(str::to_string),
        reason: Reason::from_code(reason).unwrap_or_else(|| panic!("{} is not a reason", reason)),
        scene: scene.map(str::to_string),
        detail: detail.to_string(),
    }
}

// ============================================================================
// Codes
// ============================================================================

#[test]
fn reason_codes_are_exactly_the_specification_list() {
    let known: BTreeSet<&str> = Reason::ALL.iter().map(|reason| reason.code()).collect();
    let listed: BTreeSet<&str> = REASONS.iter().copied().collect();
    assert_eq!(known, listed);
    for code in REASONS {
        let reason = Reason::from_code(code).unwrap_or_else(|| panic!("{} does not read", code));
        assert_eq!(reason.code(), code);
        assert_eq!(reason.is_protection(), PROTECTION.contains(&code), "{}", code);
    }
    assert!(Reason::from_code("too_slow").is_none());
    assert!(Reason::from_code("").is_none());
}

// ============================================================================
// File
// ============================================================================

#[test]
fn declined_file_has_the_five_columns_and_round_trips() {
    let rows: Vec<Row> = REASONS
        .iter()
        .enumerate()
        .map(|(index, reason)| {
            if PROTECTION.contains(reason) {
                row(&format!("u_obj{}", index), None, reason, None, "protected by role")
            } else {
                row(
                    &format!("u_core\\/x\\[{}\\]", index),
                    Some("swap INVx2_ASAP7_75t_L"),
                    reason,
                    Some("test/fast"),
                    "r1/D -3.2 ps below its floor -1.0 ps",
                )
            }
        })
        .collect();
    let text = declined::format(&rows);
    let mut lines = text.lines();
    assert_eq!(lines.next(), Some("object\toption\treason\tscene\tdetail"));
    let first = lines.next().unwrap();
    assert_eq!(first, "u_obj0\t-\tdont_touch\t-\tprotected by role");
    for line in text.lines() {
        assert_eq!(line.split('\t').count(), 5, "{}", line);
    }

    let file = scratch("declined-round-trip").join("declined.tsv");
    declined::write(&file, &rows).unwrap();
    let back = declined::read(&file).unwrap_or_else(|failure| panic!("{}", failure.message));
    assert_eq!(back, rows);
}

#[test]
fn unknown_reason_in_a_file_is_refused() {
    let file = scratch("declined-unknown").join("declined.tsv");
    write(
        &file,
        "object\toption\treason\tscene\tdetail\nr1\tswap INVx2_ASAP7_75t_L\tsetup_floor\tfunc/slow\tr2/D\nr2\tswap INVx2_ASAP7_75t_R\ttoo_slow\tfunc/slow\tr2/D\n",
    );
    let failure = declined::read(&file).expect_err("an unknown reason reads");
    assert!(failure.message.contains("too_slow"), "{}", failure.message);
    assert!(common::names_line(&failure.message, 3), "{}", failure.message);
}

#[test]
fn missing_column_is_refused() {
    let file = scratch("declined-columns").join("declined.tsv");
    write(&file, "object\toption\treason\tdetail\nr1\t-\tclock\t-\n");
    assert!(declined::read(&file).is_err());
    assert!(read(&file).starts_with("object"));
}

#[test]
fn protected_object_is_listed_once() {
    let mut list = Declines::default();
    list.add(row("cb2", None, "clock", None, "clock network"));
    list.add(row("cb2", None, "clock", None, "clock network"));
    list.add(row("r1", Some("swap BUFx4_ASAP7_75t_L"), "setup_floor", Some("func/slow"), "r2/D"));
    list.add(row("r1", Some("swap BUFx4_ASAP7_75t_R"), "setup_floor", Some("func/slow"), "r2/D"));
    let counts = list.counts();
    assert_eq!(counts.get("clock"), Some(&1), "{:?}", counts);
    assert_eq!(counts.get("setup_floor"), Some(&2), "{:?}", counts);
}

// ============================================================================
// Reasons the code produces
// ============================================================================

#[test]
fn every_reason_emitted_for_the_small_block_is_known() {
    let library = common::spec_library();
    let design = common::dump("small");
    let graph = Graph::build(&design, &library);
    let timing = common::timing_of(&design, &[], 30.0, 6.0);
    let timings: Vec<&SceneTiming> = vec![&timing];
    let slow = CornerData::from_timing(&graph, Corner::Slow, &timings);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &timings);
    let routes = RouteModel::default();
    let estimator = Estimator::new(&library, &design, &graph, [&slow, &fast], [&routes, &routes]);

    let mut emitted: HashSet<&'static str> = HashSet::new();
    for dont_use in [vec![], vec!["*_L".to_string(), "*_R".to_string(), "BUFx2_*".to_string()]] {
        let patterns = Patterns {
            dont_use,
            ..Patterns::default()
        };
        let protection = Protection::find(&design, &library, &patterns);
        emitted.extend(protection.declines(&design).iter().map(|decline| decline.reason));
        let (_, declines) = options::queue(&estimator, &protection, &patterns, &HashSet::new(), true);
        emitted.extend(declines.iter().map(|decline| decline.reason));
    }
    for reason in &emitted {
        assert!(REASONS.contains(reason), "reason '{}' is not in the specification", reason);
    }
    assert!(emitted.contains("dont_use"), "{:?}", emitted);
    assert!(emitted.contains("port_buffer"), "{:?}", emitted);
}
