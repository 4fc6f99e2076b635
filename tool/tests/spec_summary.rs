// ----------------------------------------------------------------------------
// spec_summary.rs : summary and noise files, report command
// ----------------------------------------------------------------------------

mod common;

use std::collections::BTreeMap;

use serde_json::Value;

use reclaim::flow_api::Outcome;
use reclaim::floors::Noise;
use reclaim::model::{PinTiming, Scene, SceneTiming};
use reclaim::summary::{self, Leakage, SceneRow, Status, Summary};
use reclaim::timing::{self, Figures};

use common::{case, endpoint, read, scratch, write};

const FIGURES: [&str; 8] = [
    "setup_wns",
    "setup_tns",
    "hold_worst",
    "hold_violations",
    "slew_violations",
    "cap_violations",
    "fanout_violations",
    "endpoints",
];

const KINDS: [&str; 5] = ["swap", "resize", "remove_buffer", "insert_buffer", "reroute"];

fn figures(wns: f64, tns: f64, hold: f64, violations: usize) -> Figures {
    Figures {
        setup_wns: wns,
        setup_tns: tns,
        hold_worst: hold,
        hold_violations: violations,
        slew_violations: 0,
        cap_violations: 2,
        fanout_violations: 1,
        endpoints: 1064,
    }
}

fn example(status: Status) -> Summary {
    let scenes = ["func/slow", "func/fast", "test/slow", "test/fast"]
        .iter()
        .map(|scene| SceneRow {
            scene: scene.to_string(),
            before: figures(-3.5, -10.25, 1.5, 0),
            after: figures(-3.5, -10.0, 1.0, 0),
        })
        .collect();
    let edits: BTreeMap<String, usize> = KINDS.iter().enumerate().map(|(n, kind)| (kind.to_string(), n + 1)).collect();
    let declines: BTreeMap<String, usize> =
        [("clock".to_string(), 40), ("setup_floor".to_string(), 12), ("dependency".to_string(), 1)]
            .into_iter()
            .collect();
    Summary {
        status,
        rounds: 2,
        guard_setup: 12.5,
        guard_hold: 5.0,
        leakage_before: Leakage { r: 100.0, l: 400.0, sl: 1500.0, other: 0.0 },
        leakage_after: Leakage { r: 600.0, l: 700.0, sl: 300.0, other: 0.0 },
        macro_leakage_before: 12000.0,
        macro_leakage_after: 12000.0,
        area_before: 1234.5,
        area_after: 1230.0,
        scenes,
        edits,
        declines,
        time_own: 310.0,
        time_routing: 900.0,
        time_extraction: 120.0,
    }
}

fn at<'v>(value: &'v Value, path: &str) -> &'v Value {
    let mut here = value;
    for key in path.split('.') {
        here = here.get(key).unwrap_or_else(|| panic!("no key {} in {}", path, value));
    }
    here
}

fn number(value: &Value, path: &str) -> f64 {
    at(value, path)
        .as_f64()
        .unwrap_or_else(|| panic!("{} is not a number", path))
}

// ============================================================================
// summary.json
// ============================================================================

#[test]
fn summary_json_has_every_key_of_the_table() {
    let json = summary::to_json(&example(Status::Passed));
    assert_eq!(at(&json, "format"), "reclaim-summary");
    assert_eq!(at(&json, "version"), 1);
    assert_eq!(at(&json, "status"), "passed");
    assert_eq!(number(&json, "rounds"), 2.0);
    assert_eq!(number(&json, "guards.setup"), 12.5);
    assert_eq!(number(&json, "guards.hold"), 5.0);
    for side in ["before", "after"] {
        for flavor in ["R", "L", "SL", "other", "total"] {
            number(&json, &format!("leakage.{}.{}", side, flavor));
        }
        number(&json, &format!("macro_leakage.{}", side));
        number(&json, &format!("area.{}", side));
    }
    assert_eq!(number(&json, "leakage.before.total"), 2000.0);
    assert_eq!(number(&json, "leakage.after.total"), 1600.0);
    assert!((number(&json, "leakage.reduction") - 0.2).abs() < 1e-6);
    for kind in KINDS {
        number(&json, &format!("edits.{}", kind));
    }
    assert_eq!(number(&json, "declines.setup_floor"), 12.0);
    for phase in ["own", "routing", "extraction"] {
        number(&json, &format!("time.{}", phase));
    }

    let scenes = at(&json, "scenes").as_array().expect("scenes is a list");
    let names: Vec<&str> = scenes.iter().map(|scene| scene["scene"].as_str().unwrap_or("")).collect();
    assert_eq!(names, vec!["func/slow", "func/fast", "test/slow", "test/fast"]);
    for scene in scenes {
        for side in ["before", "after"] {
            for key in FIGURES {
                number(scene, &format!("{}.{}", side, key));
            }
        }
    }
}

#[test]
fn status_names_the_exit_code() {
    let json = summary::to_json(&example(Status::FellBack));
    assert_eq!(at(&json, "status"), "fell_back");
    assert_eq!(Outcome::Passed.exit_code(), 0);
    assert_eq!(Outcome::FellBack.exit_code(), 1);
}

#[test]
fn summary_round_trips_through_its_files() {
    let folder = scratch("summary-files");
    let written = example(Status::Passed);
    summary::write(&folder, &written).unwrap();
    assert!(folder.join("summary.json").is_file());
    assert!(folder.join("summary.txt").is_file());
    let back = summary::read(&folder.join("summary.json")).unwrap_or_else(|failure| panic!("{}", failure.message));
    assert_eq!(back, written);
}

// ============================================================================
// reclaim report
// ============================================================================

#[test]
fn report_prints_a_summary_written_to_the_table() {
    let folder = scratch("summary-report");
    std::fs::copy(case("summary/summary.json"), folder.join("summary.json")).unwrap();
    let exit = common::reclaim(&["report", &folder.display().to_string()], &[], &[]);
    assert_eq!(exit.code, 0, "{}", exit.text());
    for text in ["func/slow", "func/fast", "test/slow", "test/fast", "12390", "9650"] {
        assert!(exit.stdout.contains(text), "report lacks {}\n{}", text, exit.text());
    }
}

#[test]
fn report_refuses_a_summary_missing_a_key() {
    let folder = scratch("summary-report-missing");
    let text = read(&case("summary/summary.json"));
    let mut value: Value = serde_json::from_str(&text).unwrap();
    value.as_object_mut().unwrap().remove("rounds");
    write(&folder.join("summary.json"), &serde_json::to_string_pretty(&value).unwrap());
    let exit = common::reclaim(&["report", &folder.display().to_string()], &[], &[]);
    assert_eq!(exit.code, 2, "{}", exit.text());
    assert!(exit.stderr.contains("rounds"), "{}", exit.text());
}

#[test]
fn report_of_a_folder_without_summary_is_refused() {
    let folder = scratch("summary-report-none");
    let exit = common::reclaim(&["report", &folder.display().to_string()], &[], &[]);
    assert_eq!(exit.code, 2, "{}", exit.text());
    assert!(exit.stderr.contains("summary.json"), "{}", exit.text());
}

// ============================================================================
// Scene figures
// ============================================================================

fn violating(slew: f64, cap: Option<f64>, fanout: Option<u32>) -> PinTiming {
    PinTiming {
        slew: Some(slew),
        max_slew: Some(320.0),
        cap,
        max_cap: cap.map(|_| 46.08),
        fanout,
        max_fanout: fanout.map(|_| 16),
        ..PinTiming::default()
    }
}

#[test]
fn scene_figures_follow_their_definitions() {
    let mut timing = SceneTiming::default();
    timing.endpoints = vec![
        endpoint("r1/D", Some(-5.0), Some(3.0)),
        endpoint("r2/D", Some(-2.0), Some(-1.0)),
        endpoint("r3/D", Some(10.0), Some(-4.0)),
        endpoint("dout", Some(20.0), None),
    ];
    timing.pins.insert("b1/Y".into(), violating(330.0, Some(10.0), Some(2)));
    timing.pins.insert("b2/Y".into(), violating(100.0, Some(50.0), Some(2)));
    timing.pins.insert("b3/Y".into(), violating(100.0, Some(10.0), Some(20)));
    timing.pins.insert("b4/A".into(), violating(320.0, None, None));
    let found = timing::figures(&timing);
    assert_eq!(found.setup_wns, -5.0);
    assert_eq!(found.setup_tns, -7.0);
    assert_eq!(found.hold_worst, -4.0);
    assert_eq!(found.hold_violations, 2);
    assert_eq!(found.slew_violations, 1);
    assert_eq!(found.cap_violations, 1);
    assert_eq!(found.fanout_violations, 1);
    assert_eq!(found.endpoints, 4);
}

#[test]
fn clean_scene_figures_are_least_slack() {
    let mut timing = SceneTiming::default();
    timing.endpoints = vec![endpoint("r1/D", Some(5.0), Some(3.0)), endpoint("r2/D", Some(8.0), Some(7.0))];
    let found = timing::figures(&timing);
    // Setup WNS is the least setup slack, positive or not (sections 11 and 17.1)
    assert_eq!((found.setup_wns, found.setup_tns), (5.0, 0.0));
    assert_eq!(found.hold_worst, 3.0);
    timing.endpoints = vec![endpoint("dout", Some(5.0), None)];
    assert_eq!(timing::figures(&timing).hold_worst, 0.0);
}

// ============================================================================
// noise.json
// ============================================================================

fn measured() -> Value {
    let scenes: Vec<Scene> = common::scenes();
    let start: Vec<(Scene, SceneTiming)> = scenes
        .iter()
        .map(|scene| {
            let timing = SceneTiming {
                endpoints: vec![endpoint("r1/D", Some(20.0), Some(4.0)), endpoint("r2/D", Some(-3.0), Some(9.0))],
                ..SceneTiming::default()
            };
            (scene.clone(), timing)
        })
        .collect();
    let replay: Vec<(Scene, SceneTiming)> = scenes
        .iter()
        .enumerate()
        .map(|(index, scene)| {
            let fall = index as f64;
            let timing = SceneTiming {
                endpoints: vec![
                    endpoint("r1/D", Some(20.0 - fall), Some(4.0 - 0.5 * fall)),
                    endpoint("r2/D", Some(-3.0 - 2.0 * fall), Some(9.0)),
                ],
                ..SceneTiming::default()
            };
            (scene.clone(), timing)
        })
        .collect();
    let noise = Noise::measure(&start, &replay, "changes.tsv", 42);
    serde_json::from_str(&noise.to_json()).expect("noise.json is JSON")
}

#[test]
fn noise_json_holds_the_summary_table_keys() {
    let json = measured();
    assert_eq!(at(&json, "format"), "reclaim-noise");
    assert_eq!(at(&json, "version"), 1);
    assert_eq!(number(&json, "setup"), 6.0);
    assert_eq!(number(&json, "hold"), 1.5);
    assert!(json.get("nets").is_some(), "{}", json);
    let scenes = at(&json, "scenes");
    assert_eq!(number(&scenes["test/fast"], "setup"), 6.0);
    assert_eq!(number(&scenes["test/fast"], "hold"), 1.5);
    assert_eq!(number(&scenes["func/slow"], "setup"), 0.0);
}

#[test]
fn noise_json_holds_the_guard_section_keys() {
    let json = measured();
    let scene = &at(&json, "scenes")["test/slow"];
    assert_eq!(number(scene, "setup_noise"), 4.0);
    assert_eq!(number(scene, "hold_noise"), 1.0);
    assert_eq!(number(scene, "wns_change"), -4.0);
    assert_eq!(number(scene, "tns_change"), -4.0);
    number(scene, "slew_noise");
    number(scene, "cap_noise");
    assert!(at(&json, "nets").is_array(), "nets is not the list of rerouted nets: {}", json);
}
