// ----------------------------------------------------------------------------
// spec_joined_slew.rs : slew ceiling of joined nets and rebuilt trees
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashSet;
use std::path::{Path, PathBuf};

use serde_json::Value;

use reclaim::batch::{self, Candidate, Timer, Tracker};
use reclaim::estimate::{Check, CornerData, Effect, Electric, Estimator, Rc, RouteModel};
use reclaim::floors::{Floors, Guards, Level, Noise, PinFloor};
use reclaim::graph::Graph;
use reclaim::model::{Corner, Design, Edit, EditLine, Library, Scene, SceneTiming};
use reclaim::protect::{Decline, Patterns, Protection, Role};
use reclaim::settings;
use reclaim::tree::{self, TreeContext, TreeSettings};

use common::{case, cases, edit_rows, read, reclaim, scratch, write, Bench, Exit, Problems, Small};

const GUARDS: Guards = Guards { setup: 10.0, hold: 5.0 };

// max_slew of every pin in the test blocks, and its spending ceiling with
// the 5% margin
const LIMIT: f64 = 320.0;
const SPEND: f64 = 304.0;

fn near(value: f64, expected: f64) -> bool {
    (value - expected).abs() < 1e-6
}

fn scene(mode: &str, corner: &str) -> Scene {
    Scene {
        mode: mode.to_string(),
        corner: corner.to_string(),
    }
}

// ============================================================================
// Ceilings of one pin
// ============================================================================

// One scene whose pins carry a start slew each, a 10 fF load against
// 46.08 fF and a fanout of 3 against 16.
fn pin_start(pins: &[(&str, f64)]) -> Vec<(Scene, SceneTiming)> {
    let mut timing = SceneTiming::default();
    for (name, slew) in pins {
        let mut entry = common::pin(Some(100.0), Some(50.0), *slew, Some(10.0));
        entry.fanout = Some(3);
        entry.max_fanout = Some(16);
        timing.pins.insert(name.to_string(), entry);
    }
    vec![(scene("func", "slow"), timing)]
}

fn pin_floors(pins: &[(&str, f64)], join_slew: f64) -> Floors {
    let mut floors = Floors::new(&pin_start(pins), 100.0, GUARDS);
    floors.join_slew = join_slew;
    floors
}

fn floor_of(floors: &Floors, pin: &str) -> PinFloor {
    floors.scenes[0].pins.get(pin).copied().unwrap_or_default()
}

fn slew_ceilings(floors: &Floors, pin: &str) -> (f64, f64) {
    let floor = floor_of(floors, pin);
    (
        floors.spend_ceiling_at(&floor, Check::Slew, LIMIT, false),
        floors.spend_ceiling_at(&floor, Check::Slew, LIMIT, true),
    )
}

#[test]
fn joined_ceiling_is_the_limit_over_one_plus_r() {
    let mut problems = Problems::default();
    for (r, expected) in [(0.3, LIMIT / 1.3), (0.5, LIMIT / 1.5), (0.0, LIMIT), (1.0, LIMIT / 2.0)] {
        let floors = pin_floors(&[("p/Y", 100.0)], r);
        let found = floors.joined_ceiling(LIMIT);
        problems.check(near(found, expected), || {
            format!("r = {}: joined ceiling {} where {} was expected", r, found, expected)
        });
    }
    problems.finish();
}

// 320 / 1.3 = 246.15 ps lies below the 304 ps spending ceiling.
#[test]
fn joined_slew_pin_spends_to_the_lower_of_the_two_ceilings() {
    let floors = pin_floors(&[("p/Y", 100.0)], 0.3);
    let (plain, joined) = slew_ceilings(&floors, "p/Y");
    assert!(near(plain, SPEND), "spending ceiling {} where {} was expected", plain, SPEND);
    assert!(near(joined, LIMIT / 1.3), "joined ceiling {} where {} was expected", joined, LIMIT / 1.3);
}

// A spending ceiling below the joined one stays the ceiling: 30 ps of
// measured slew noise puts it at 290 ps against 246.15 ps with r = 0.3,
// and 100 ps puts it at 220 ps.
#[test]
fn lower_spending_ceiling_still_holds_on_a_joined_pin() {
    let mut problems = Problems::default();
    for (noise, r, expected) in [(0.0, 0.0, SPEND), (100.0, 0.3, 220.0), (30.0, 0.0, 290.0)] {
        let mut floors = pin_floors(&[("p/Y", 100.0)], r);
        floors.noise_slew = noise;
        let (plain, joined) = slew_ceilings(&floors, "p/Y");
        problems.check(near(plain, expected) && near(joined, expected), || {
            format!(
                "noise {} ps, r = {}: ceilings {} and {} joined, {} expected for both",
                noise, r, plain, joined, expected
            )
        });
    }
    problems.finish();
}

// The joined net is routed again whole, so a start slew above the joined
// ceiling does not lift it: not one below the limit, nor one past it.
#[test]
fn joined_ceiling_is_never_raised_to_the_start_slew() {
    let pins = [("a/Y", 280.0), ("b/Y", 310.0), ("c/Y", 400.0)];
    let floors = pin_floors(&pins, 0.3);
    let mut problems = Problems::default();
    for (pin, start) in pins {
        let (plain, joined) = slew_ceilings(&floors, pin);
        let expected = start.max(SPEND);
        problems.check(near(plain, expected), || {
            format!("{} from {} ps: spending ceiling {}, expected {}", pin, start, plain, expected)
        });
        problems.check(near(joined, LIMIT / 1.3), || {
            format!("{} from {} ps: joined ceiling {}, expected {}", pin, start, joined, LIMIT / 1.3)
        });
    }
    problems.finish();
}

#[test]
fn joined_ceiling_leaves_load_and_fanout_alone() {
    let mut floors = pin_floors(&[("p/Y", 100.0)], 0.3);
    floors.noise_cap = 0.5;
    let floor = floor_of(&floors, "p/Y");
    let mut problems = Problems::default();
    for (check, limit, expected) in [(Check::Cap, 46.08, 46.08 * 0.95), (Check::Fanout, 16.0, 16.0)] {
        let plain = floors.spend_ceiling_at(&floor, check, limit, false);
        let joined = floors.spend_ceiling_at(&floor, check, limit, true);
        let own = floor.spend_ceiling(check, limit, floors.noise_for(check));
        problems.check(near(plain, expected) && near(joined, expected) && near(own, expected), || {
            format!("{:?}: {} plain, {} joined, {} by the pin, {} expected", check, plain, joined, own, expected)
        });
    }
    problems.finish();
}

// Misses of p/Y at a slew, with the pin among the kept joined pins, among
// the pins that the batch's own removals join, or neither.
#[derive(Clone, Copy, Debug)]
enum Joined {
    Kept,
    Joining,
    No,
}

#[test]
fn electrical_misses_use_the_joined_ceiling_at_the_spending_level_only() {
    let cases = [
        (Level::Spend, Joined::Kept, 240.0, false),
        (Level::Spend, Joined::Kept, 250.0, true),
        (Level::Spend, Joined::Joining, 240.0, false),
        (Level::Spend, Joined::Joining, 250.0, true),
        (Level::Spend, Joined::No, 250.0, false),
        (Level::Spend, Joined::No, 303.0, false),
        (Level::Spend, Joined::No, 305.0, true),
        (Level::Bar, Joined::Kept, 300.0, false),
        (Level::Bar, Joined::Joining, 300.0, false),
        (Level::Bar, Joined::Kept, 321.0, true),
    ];
    let mut problems = Problems::default();
    for (level, joined, value, missed) in cases {
        let mut floors = pin_floors(&[("p/Y", 100.0), ("q/Y", 100.0)], 0.3);
        let mut joining = HashSet::new();
        match joined {
            Joined::Kept => {
                floors.joined.insert("p/Y".to_string());
            }
            Joined::Joining => {
                joining.insert("p/Y".to_string());
            }
            Joined::No => {}
        }
        let timing = pin_start(&[("p/Y", value), ("q/Y", value)])[0].1.clone();
        let found: Vec<String> = floors
            .electric_misses_joined(0, &timing, level, &joining)
            .iter()
            .filter(|miss| miss.check == Check::Slew)
            .map(|miss| miss.pin.clone())
            .collect();
        let expected: Vec<String> = if missed { vec!["p/Y".to_string()] } else { vec![] };

        // q/Y is never joined and sees only the ordinary ceilings
        let q_missed = match level {
            Level::Spend => value > SPEND + 0.01,
            Level::Bar => value > LIMIT + 0.01,
        };
        let expected = if q_missed {
            let mut both = expected.clone();
            both.push("q/Y".to_string());
            both.sort();
            both
        } else {
            expected
        };
        problems.check(found == expected, || {
            format!("{:?} {:?} at {} ps: misses {:?}, expected {:?}", level, joined, value, found, expected)
        });
    }
    problems.finish();
}

// ============================================================================
// Measured noise
// ============================================================================

fn noise_json(scenes: &[(&str, f64, f64, Option<f64>)]) -> String {
    let rows: Vec<String> = scenes
        .iter()
        .map(|(name, slew, cap, relative)| {
            let relative = relative.map(|r| format!(", \"slew_noise_rel\": {}", r)).unwrap_or_default();
            format!(
                "\"{}\": {{\"setup\": 1.0, \"hold\": 0.5, \"slew_noise\": {}, \"cap_noise\": {}{}}}",
                name, slew, cap, relative
            )
        })
        .collect();
    format!(
        "{{\"format\": \"reclaim-noise\", \"version\": 1, \"setup\": 1.0, \"hold\": 0.5, \"nets\": [\"n1\"], \"scenes\": {{{}}}}}\n",
        rows.join(", ")
    )
}

fn noise_of(text: &str) -> Noise {
    Noise::from_json(text).unwrap_or_else(|message| panic!("noise file refused: {}\n{}", message, text))
}

#[test]
fn taken_noise_raises_margins_and_r_and_never_lowers_them() {
    let mut floors = pin_floors(&[("p/Y", 100.0)], 0.3);
    floors.take_noise(&noise_of(&noise_json(&[
        ("func/slow", 30.0, 3.0, Some(0.35)),
        ("test/fast", 12.0, 0.5, Some(0.29)),
    ])));
    assert!(near(floors.noise_slew, 30.0), "noise_slew {}", floors.noise_slew);
    assert!(near(floors.noise_cap, 3.0), "noise_cap {}", floors.noise_cap);
    assert!(near(floors.join_slew, 0.35), "join_slew {}", floors.join_slew);
    let (plain, joined) = slew_ceilings(&floors, "p/Y");
    assert!(near(plain, LIMIT - 30.0), "spending ceiling {} with 30 ps of noise", plain);
    assert!(near(joined, LIMIT / 1.35), "joined ceiling {} with r = 0.35", joined);

    // smaller figures from a later reroute change nothing
    floors.take_noise(&noise_of(&noise_json(&[("func/slow", 5.0, 0.1, Some(0.1))])));
    assert!(near(floors.noise_slew, 30.0), "noise_slew fell to {}", floors.noise_slew);
    assert!(near(floors.noise_cap, 3.0), "noise_cap fell to {}", floors.noise_cap);
    assert!(near(floors.join_slew, 0.35), "join_slew fell to {}", floors.join_slew);
}

#[test]
fn measured_r_below_the_setting_leaves_the_setting() {
    let mut floors = pin_floors(&[("p/Y", 100.0)], 0.3);
    floors.take_noise(&noise_of(&noise_json(&[("func/slow", 4.0, 0.3, Some(0.2))])));
    assert!(near(floors.join_slew, 0.3), "join_slew {}", floors.join_slew);
}

#[test]
fn noise_file_without_relative_slew_noise_reads_as_zero() {
    let noise = noise_of(&read(&case("noise/noise.json")));
    assert_eq!(noise.scenes.len(), 4);
    for row in &noise.scenes {
        assert_eq!(row.slew_noise_rel, 0.0, "{} reads slew_noise_rel {}", row.scene, row.slew_noise_rel);
    }
    let mut floors = pin_floors(&[("p/Y", 100.0)], 0.3);
    floors.take_noise(&noise);
    assert!(near(floors.join_slew, 0.3), "join_slew {}", floors.join_slew);
}

// A noise file with only the keys that are required when it is read back
#[test]
fn noise_file_without_slew_and_load_noise_reads_them_as_zero() {
    let text = "{\"format\": \"reclaim-noise\", \"version\": 1, \"setup\": 3.0, \"hold\": 1.0, \"nets\": [\"n1\"], \
                \"scenes\": {\"func/slow\": {\"setup\": 3.0, \"hold\": 0.5}, \"test/fast\": {\"setup\": 1.0, \"hold\": 1.0}}}\n";
    let noise = noise_of(text);
    let mut problems = Problems::default();
    problems.check(noise.scenes.len() == 2, || format!("{} scenes read", noise.scenes.len()));
    for row in &noise.scenes {
        problems.check(row.slew_noise == 0.0 && row.cap_noise == 0.0 && row.slew_noise_rel == 0.0, || {
            format!(
                "{} reads slew_noise {}, cap_noise {}, slew_noise_rel {}",
                row.scene, row.slew_noise, row.cap_noise, row.slew_noise_rel
            )
        });
    }

    // the 5% margins and the set r stay
    let mut floors = pin_floors(&[("p/Y", 100.0)], 0.35);
    floors.take_noise(&noise);
    let (plain, joined) = slew_ceilings(&floors, "p/Y");
    problems.check(near(plain, SPEND), || format!("spending ceiling {} after the file, {} expected", plain, SPEND));
    problems.check(near(joined, LIMIT / 1.35), || {
        format!("joined ceiling {} after the file, {} expected", joined, LIMIT / 1.35)
    });
    let floor = floor_of(&floors, "p/Y");
    let load = floors.spend_ceiling_at(&floor, Check::Cap, 46.08, false);
    problems.check(near(load, 46.08 * 0.95), || format!("load ceiling {} after the file", load));
    problems.finish();
}

// Start and replay slews, ps, and each pin's limit. At func/slow the pins
// that count are b (exactly half its limit, up 20%) and c (up 25%). a, e
// and h rise further but start below half their limit, and d falls. At
// test/fast only f counts (up 10%).
fn measured() -> Noise {
    let timings = |replay: bool| -> Vec<(Scene, SceneTiming)> {
        let rows: [(&str, &[(&str, f64, f64, f64)]); 2] = [
            (
                "func/slow",
                &[
                    ("a/Y", 100.0, 200.0, 320.0),
                    ("b/Y", 160.0, 192.0, 320.0),
                    ("c/Y", 200.0, 250.0, 320.0),
                    ("d/Y", 300.0, 290.0, 320.0),
                    ("e/Y", 159.9, 250.0, 320.0),
                    ("h/Y", 240.0, 400.0, 500.0),
                ],
            ),
            ("test/fast", &[("f/Y", 50.0, 55.0, 80.0), ("g/Y", 30.0, 60.0, 80.0)]),
        ];
        rows.iter()
            .map(|(name, pins)| {
                let (mode, corner) = name.split_once('/').unwrap();
                let mut timing = SceneTiming::default();
                for (pin, start, after, limit) in pins.iter() {
                    let mut entry = common::pin(Some(100.0), Some(50.0), if replay { *after } else { *start }, None);
                    entry.max_slew = Some(*limit);
                    timing.pins.insert(pin.to_string(), entry);
                }
                timing.endpoints.push(common::endpoint("e", Some(10.0), Some(5.0)));
                (scene(mode, corner), timing)
            })
            .collect()
    };
    Noise::measure(&timings(false), &timings(true), "list.tsv", 1)
}

#[test]
fn relative_slew_noise_counts_pins_from_half_their_limit() {
    let noise = measured();
    let mut problems = Problems::default();
    for (name, relative, absolute) in [("func/slow", 0.25, 160.0), ("test/fast", 0.1, 30.0)] {
        let row = noise.scene(name).unwrap_or_else(|| panic!("no scene {}", name));
        problems.check(near(row.slew_noise_rel, relative), || {
            format!("{}: slew_noise_rel {}, expected {}", name, row.slew_noise_rel, relative)
        });
        problems.check(near(row.slew_noise, absolute), || {
            format!("{}: slew_noise {}, expected {}", name, row.slew_noise, absolute)
        });
    }
    problems.finish();
}

#[test]
fn relative_slew_noise_round_trips_through_noise_json() {
    let noise = measured();
    let text = noise.to_json();
    let value: Value = serde_json::from_str(&text).expect("noise.json is JSON");
    let mut problems = Problems::default();
    for (name, relative) in [("func/slow", 0.25), ("test/fast", 0.1)] {
        let written = value["scenes"][name]["slew_noise_rel"].as_f64();
        problems.check(written.map(|w| near(w, relative)).unwrap_or(false), || {
            format!("scenes.{}.slew_noise_rel is {:?}, expected {}", name, written, relative)
        });
        let back = noise_of(&text);
        let row = back.scene(name).map(|row| row.slew_noise_rel);
        problems.check(row.map(|r| near(r, relative)).unwrap_or(false), || {
            format!("{} reads back slew_noise_rel {:?}, expected {}", name, row, relative)
        });
    }
    problems.finish();
}

// ============================================================================
// Settings
// ============================================================================

fn with_electrical(small: &Small, keys: &str) -> String {
    small.edit(|text| format!("{}\n[electrical]\n{}\n", text, keys));
    small.text()
}

fn refused(small: &Small) -> reclaim::Failure {
    match settings::read(&small.settings) {
        Ok(_) => panic!("settings accepted:\n{}", small.text()),
        Err(failure) => failure,
    }
}

#[test]
fn join_slew_defaults_to_thirty_five_hundredths_and_no_noise_file() {
    let small = Small::new("joined-defaults");
    let parsed = settings::read(&small.settings).unwrap_or_else(|failure| panic!("{}", failure.message));
    assert_eq!(parsed.join_slew, 0.35);
    assert!(parsed.electrical_noise.is_none());
}

#[test]
fn join_slew_is_read_as_given() {
    let mut problems = Problems::default();
    for (text, value) in [("0", 0.0), ("0.45", 0.45), ("0.3", 0.3), ("1", 1.0), ("1.0", 1.0)] {
        let small = Small::new("joined-given");
        with_electrical(&small, &format!("join_slew = {}", text));
        match settings::read(&small.settings) {
            Ok(parsed) => problems.check(parsed.join_slew == value, || {
                format!("join_slew = {} reads as {}", text, parsed.join_slew)
            }),
            Err(failure) => problems.check(false, || format!("join_slew = {} refused: {}", text, failure.message)),
        }
    }
    problems.finish();
}

#[test]
fn join_slew_that_is_no_fraction_is_refused_naming_the_key_and_line() {
    let mut problems = Problems::default();
    for text in ["-0.1", "-0.001", "1.001", "1.5", "nan", "inf", "\"0.3\""] {
        let small = Small::new("joined-range");
        let settings_text = with_electrical(&small, &format!("join_slew = {}", text));
        let line = common::line_of(&settings_text, "join_slew");
        let failure = match settings::read(&small.settings) {
            Ok(parsed) => {
                problems.check(false, || format!("join_slew = {} accepted as {}", text, parsed.join_slew));
                continue;
            }
            Err(failure) => failure,
        };
        problems.check(failure.code == reclaim::EXIT_INPUT, || {
            format!("join_slew = {}: exit code {}", text, failure.code)
        });
        problems.check(failure.message.contains("electrical.join_slew"), || {
            format!("join_slew = {}: the key is not named: {}", text, failure.message)
        });
        problems.check(common::names_line(&failure.message, line), || {
            format!("join_slew = {}: line {} is not named: {}", text, line, failure.message)
        });
    }
    problems.finish();
}

// A noise file named relative to the settings folder
#[test]
fn electrical_noise_file_is_read_from_the_settings_folder() {
    let small = Small::new("joined-noise-good");
    std::fs::copy(case("noise/noise.json"), small.folder.join("start_noise.json")).unwrap();
    with_electrical(&small, "noise = \"start_noise.json\"");
    let parsed = settings::read(&small.settings).unwrap_or_else(|failure| panic!("{}", failure.message));
    let named = parsed.electrical_noise.expect("electrical.noise is kept");
    assert_eq!(
        named.canonicalize().unwrap(),
        small.folder.join("start_noise.json").canonicalize().unwrap()
    );
}

#[test]
fn electrical_noise_that_is_no_noise_file_is_refused_naming_the_key_and_line() {
    let mut problems = Problems::default();
    let bodies: [(&str, Option<&str>); 4] = [
        ("missing", None),
        ("summary", Some("{\"format\": \"reclaim-summary\", \"version\": 1}\n")),
        ("text", Some("setup 7.2\nhold 2.6\n")),
        ("no_scenes", Some("{\"format\": \"reclaim-noise\", \"version\": 1, \"setup\": 1.0, \"hold\": 0.5, \"nets\": []}\n")),
    ];
    for (name, body) in bodies {
        let small = Small::new(&format!("joined-noise-{}", name));
        let file = small.folder.join("electrical.json");
        if let Some(body) = body {
            write(&file, body);
        }
        let text = with_electrical(&small, &format!("noise = \"{}\"", file.display()));
        let line = common::line_of(&text, "noise = ");
        let failure = refused(&small);
        problems.check(failure.code == reclaim::EXIT_INPUT, || format!("{}: exit code {}", name, failure.code));
        problems.check(failure.message.contains("electrical.noise"), || {
            format!("{}: the key is not named: {}", name, failure.message)
        });
        problems.check(common::names_line(&failure.message, line), || {
            format!("{}: line {} is not named: {}", name, line, failure.message)
        });
    }
    problems.finish();
}

// reclaim noise writes the file that electrical.noise names, so it reads
// the settings without it.
#[test]
fn settings_of_the_noise_command_leave_out_electrical_noise() {
    let mut problems = Problems::default();
    for (name, body) in [("missing", None), ("summary", Some("{\"format\": \"reclaim-summary\", \"version\": 1}\n"))] {
        let small = Small::new(&format!("joined-for-noise-{}", name));
        let file = small.folder.join("electrical.json");
        if let Some(body) = body {
            write(&file, body);
        }
        with_electrical(&small, &format!("noise = \"{}\"", file.display()));
        match settings::read_for_noise(&small.settings) {
            Ok(parsed) => problems.check(parsed.electrical_noise.is_none(), || {
                format!("{}: electrical.noise kept as {:?}", name, parsed.electrical_noise)
            }),
            Err(failure) => problems.check(false, || format!("{}: refused: {}", name, failure.message)),
        }
    }
    problems.finish();
}

#[test]
fn run_with_a_bad_electrical_noise_file_is_refused_before_any_output() {
    let small = Small::new("joined-noise-run");
    with_electrical(&small, &format!("noise = \"{}\"", small.folder.join("absent.json").display()));
    let exit = small.run();
    assert_eq!(exit.code, 2, "{}", exit.text());
    assert!(exit.stderr.contains("electrical.noise"), "{}", exit.text());
    assert!(!small.output.exists(), "the refused run left {}", small.output.display());
}

// ============================================================================
// reclaim noise on the bench block
// ============================================================================

fn standin(bench: &Bench, args: &[&str]) -> Exit {
    let block = common::bench_block();
    reclaim(
        args,
        &[
            ("STANDIN_DESIGN", &block.to_string_lossy()),
            ("STANDIN_CASE", &bench.case.to_string_lossy()),
            ("STANDIN_LOG", &bench.log.to_string_lossy()),
        ],
        &[],
    )
}

#[test]
fn noise_command_runs_while_electrical_noise_names_no_file() {
    let absent = scratch("joined-noise-absent").join("absent.json");
    let bench = Bench::new(
        "joined_noise_command",
        "spec_endpoint_guards/noise_command",
        1,
        &format!("\n[electrical]\nnoise = \"{}\"\n", absent.display()),
    );
    let check = standin(&bench, &["check", &bench.settings.to_string_lossy()]);
    assert_eq!(check.code, 2, "reclaim check took a missing electrical.noise: {}", check.text());
    let out = bench.folder.join("measured");
    let exit = standin(&bench, &["noise", &bench.settings.to_string_lossy(), &out.to_string_lossy()]);
    assert_eq!(exit.code, 0, "{}", exit.text());
    assert!(out.join("noise.json").is_file(), "noise.json is missing");
}

// reclaim check reads the electrical.noise file as a run does.
#[test]
fn check_reads_the_electrical_noise_file() {
    let mut problems = Problems::default();
    for (name, body, code) in [
        ("good", read(&case("noise/noise.json")), 0),
        ("summary", "{\"format\": \"reclaim-summary\", \"version\": 1}\n".to_string(), 2),
    ] {
        let folder = scratch(&format!("joined-check-{}", name));
        let file = folder.join("electrical.json");
        write(&file, &body);
        let bench = Bench::new(
            &format!("joined_check_{}", name),
            "spec_endpoint_guards/noise_command",
            1,
            &format!("\n[electrical]\nnoise = \"{}\"\n", file.display()),
        );
        let check = standin(&bench, &["check", &bench.settings.to_string_lossy()]);
        problems.check(check.code == code, || {
            format!("{}: reclaim check exits {}, {} expected: {}", name, check.code, code, check.text())
        });
        if code != 0 {
            problems.check(check.stderr.contains("electrical.noise"), || {
                format!("{}: the key is not named: {}", name, check.text())
            });
        }
    }
    problems.finish();
}

// The case folder replaces the block's timing.tsv with one whose slews at
// u0/Y, u1/A, u3/Y and u5/Y start at 200, 100, 160 and 240 ps, and its rules
// raise them by 50, 80, 32 and 24 ps in the no-edit session (replay). The
// limit is 320 ps, so u1/A starts below half of it.
#[test]
fn noise_command_writes_relative_slew_noise_of_each_scene() {
    let folder = scratch("joined-noise-rel");
    let case_folder = folder.join("case");
    let block = common::bench_block();
    let mut timing = String::new();
    for line in read(&block.join("timing.tsv")).lines() {
        let mut fields: Vec<String> = line.split('\t').map(str::to_string).collect();
        let start = match fields[0].as_str() {
            "u0/Y" => Some("200"),
            "u1/A" => Some("100"),
            "u3/Y" => Some("160"),
            "u5/Y" => Some("240"),
            _ => None,
        };
        if let Some(start) = start {
            fields[5] = start.to_string();
        }
        timing.push_str(&fields.join("\t"));
        timing.push('\n');
    }
    write(&case_folder.join("timing.tsv"), &timing);
    write(
        &case_folder.join("rules.tsv"),
        "effect replay - func/slow u0/Y slew 50\n\
         effect replay - func/slow u1/A slew 80\n\
         effect replay - func/slow u3/Y slew 32\n\
         effect replay - test/fast u5/Y slew 24\n",
    );
    let mut bench = Bench::new("joined_noise_rel", "spec_endpoint_guards/noise_command", 1, "");
    bench.case = case_folder;
    let out = bench.folder.join("measured");
    let exit = standin(&bench, &["noise", &bench.settings.to_string_lossy(), &out.to_string_lossy()]);
    assert_eq!(exit.code, 0, "{}", exit.text());
    let value: Value = serde_json::from_str(&read(&out.join("noise.json"))).expect("noise.json is JSON");
    let mut problems = Problems::default();
    for (name, relative, absolute) in [
        ("func/slow", 0.25, 80.0),
        ("test/fast", 0.1, 24.0),
        ("func/fast", 0.0, 0.0),
        ("test/slow", 0.0, 0.0),
    ] {
        let row = &value["scenes"][name];
        let found = row["slew_noise_rel"].as_f64();
        problems.check(found.map(|f| near(f, relative)).unwrap_or(false), || {
            format!("scenes.{}.slew_noise_rel is {:?}, expected {}: {}", name, found, relative, row)
        });
        let found = row["slew_noise"].as_f64();
        problems.check(found.map(|f| near(f, absolute)).unwrap_or(false), || {
            format!("scenes.{}.slew_noise is {:?}, expected {}: {}", name, found, absolute, row)
        });
    }
    problems.finish();
}

// ============================================================================
// Estimates on the edits block
// ============================================================================

// drv/Y drives n0 to B1, B1 drives n1 to B2, and B2 drives n2 to g1.
// Removing B1 joins n0 and n1, whose pins are then drv/Y and B2/A, and
// removing B1 and B2 joins n0, n1 and n2 into drv/Y and g1/A. Every pin
// starts at 20 ps against its 320 ps limit.
struct Block {
    library: Library,
    design: Design,
    graph: Graph,
    start: Vec<(Scene, SceneTiming)>,
    slow: CornerData,
    fast: CornerData,
    routes: RouteModel,
}

const DOUT: &[&str] = &[
    "din", "drv/A", "drv/Y", "B1/A", "B1/Y", "B2/A", "B2/Y", "g1/A", "g1/Y", "s1/A", "s1/Y", "k1/A", "k1/Y",
    "out/A", "out/Y", "dout",
];
const DOUT2: &[&str] = &["s2/A", "s2/Y", "g2/A", "g2/Y", "dout2"];

// `slews` replaces start slews. A second endpoint at 0 ps holds every
// scene's WNS at zero, so dout and dout2 at 150 ps have 140 ps to spend.
fn block(slews: &[(&str, f64)]) -> Block {
    let library = common::spec_library();
    let design = common::dump("edits");
    let graph = Graph::build(&design, &library);
    let start: Vec<(Scene, SceneTiming)> = common::scenes()
        .into_iter()
        .map(|scene| {
            let mut timing =
                common::timing_of(&design, &[(DOUT, "dout", 150.0, 60.0), (DOUT2, "dout2", 150.0, 60.0)], 20.0, 4.0);
            for (pin, slew) in slews {
                timing.pins.get_mut(*pin).unwrap_or_else(|| panic!("no pin {}", pin)).slew = Some(*slew);
            }
            timing.endpoints.push(common::endpoint("other", Some(0.0), Some(0.0)));
            (scene, timing)
        })
        .collect();
    let views = |corner: &str| -> Vec<&SceneTiming> {
        start.iter().filter(|(s, _)| s.corner == corner).map(|(_, t)| t).collect()
    };
    let slow = CornerData::from_timing(&graph, Corner::Slow, &views("slow"));
    let fast = CornerData::from_timing(&graph, Corner::Fast, &views("fast"));
    Block {
        library,
        design,
        graph,
        start,
        slow,
        fast,
        routes: RouteModel::default(),
    }
}

impl Block {
    fn estimator(&self) -> Estimator<'_> {
        Estimator::new(&self.library, &self.design, &self.graph, [&self.slow, &self.fast], [&self.routes, &self.routes])
    }

    fn inst(&self, name: &str) -> usize {
        self.design.inst(name).unwrap_or_else(|| panic!("no instance {}", name))
    }

    fn pin(&self, name: &str) -> usize {
        self.graph.pin(name).unwrap_or_else(|| panic!("no graph pin {}", name))
    }

    // r = 0.3, which puts the joined ceiling at 246.15 ps
    fn floors(&self) -> Floors {
        let mut floors = Floors::new(&self.start, 10.0, GUARDS);
        floors.join_slew = 0.3;
        floors
    }

    fn removal(&self, chain: &[&str]) -> Candidate {
        let insts: Vec<usize> = chain.iter().map(|name| self.inst(name)).collect();
        let effect = self.estimator().removal(&insts).expect("an estimate for the removal");
        let nets = ["n0", "n1", "n2"];
        let lines = chain
            .iter()
            .enumerate()
            .map(|(k, name)| EditLine {
                group: 0,
                edit: Edit::RemoveBuffer {
                    inst: name.to_string(),
                    master: "BUFx2_ASAP7_75t_SL".into(),
                    kept_net: "n0".into(),
                    removed_net: nets[k + 1].into(),
                },
            })
            .collect();
        Candidate {
            lines,
            effect,
            label: chain[0].to_string(),
            option: "remove_buffer".into(),
            saved: 10.0,
        }
    }

    fn swap(&self, inst: &str, old: &str, new: &str) -> Candidate {
        let effect = self
            .estimator()
            .master_change(self.inst(inst), self.library.index(new).expect("new master"))
            .expect("an estimate for the swap");
        Candidate {
            lines: vec![EditLine {
                group: 0,
                edit: Edit::Swap {
                    inst: inst.into(),
                    old: old.into(),
                    new: new.into(),
                },
            }],
            effect,
            label: inst.into(),
            option: format!("swap {}", new),
            saved: 1.0,
        }
    }

    fn tracker<'b>(&'b self, floors: &'b Floors) -> Tracker<'b> {
        let timings: Vec<&SceneTiming> = self.start.iter().map(|(_, timing)| timing).collect();
        Tracker::new(&self.graph, floors, timings, 10.0)
    }

    // An estimate of the slew at one pin in both corners, as any edit that
    // moves the pin gives it
    fn slew_at(&self, pin: &str, value: f64) -> Effect {
        let electric = Electric {
            pin: self.pin(pin),
            check: Check::Slew,
            value,
            limit: None,
            joined: false,
        };
        Effect {
            electric: [vec![electric], vec![electric]],
            ..Effect::default()
        }
    }
}

// Every estimated slew of an edit set to one value; the pins so set
fn set_slews(effect: &mut Effect, graph: &Graph, value: f64) -> Vec<String> {
    let mut pins = Vec::new();
    for electric in effect.electric.iter_mut().flatten() {
        if electric.check == Check::Slew {
            electric.value = value;
            pins.push(graph.names[electric.pin].clone());
        }
    }
    pins.sort();
    pins.dedup();
    pins
}

fn pin_set(names: &[&str]) -> HashSet<String> {
    names.iter().map(|name| name.to_string()).collect()
}

#[test]
fn removal_marks_the_pins_of_the_net_it_joins() {
    let block = block(&[]);
    let mut problems = Problems::default();
    for (chain, expected) in [(&["B1"][..], &["drv/Y", "B2/A"][..]), (&["B1", "B2"][..], &["drv/Y", "g1/A"][..])] {
        let candidate = block.removal(chain);
        let found: HashSet<String> = batch::joined_pins(&block.graph, &candidate.effect).into_iter().collect();
        problems.check(found == pin_set(expected), || {
            format!("removal of {:?} joins {:?}, expected {:?}", chain, found, expected)
        });
    }
    let swap = block.swap("B1", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L");
    let found = batch::joined_pins(&block.graph, &swap.effect);
    problems.check(found.is_empty(), || format!("a swap joins {:?}", found));
    problems.finish();
}

// 270 ps lies between the joined ceiling (246.15 ps) and the spending
// ceiling (304 ps).
#[test]
fn removal_estimated_past_the_joined_ceiling_is_refused_with_reason_slew() {
    let block = block(&[]);
    let floors = block.floors();
    let removal = block.removal(&["B1"]);
    block
        .tracker(&floors)
        .try_add(&removal.effect)
        .unwrap_or_else(|refusal| panic!("the removal as estimated is refused: {:?}", refusal));

    let mut below = removal.effect.clone();
    set_slews(&mut below, &block.graph, 240.0);
    block
        .tracker(&floors)
        .try_add(&below)
        .unwrap_or_else(|refusal| panic!("the removal at 240 ps is refused: {:?}", refusal));

    let mut above = removal.effect.clone();
    let pins = set_slews(&mut above, &block.graph, 270.0);
    assert!(pins.contains(&"B2/A".to_string()), "the removal estimates no slew at B2/A: {:?}", pins);
    let refusal = block.tracker(&floors).try_add(&above).expect_err("the removal at 270 ps is kept");
    assert_eq!(refusal.reason, "slew", "{:?}", refusal);
}

// The same 270 ps at the same pins, from a swap of B1, joins no net.
#[test]
fn same_estimated_slew_without_a_joined_net_is_kept() {
    let block = block(&[]);
    let floors = block.floors();
    let mut swap = block.swap("B1", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L").effect;
    let pins = set_slews(&mut swap, &block.graph, 270.0);
    assert!(pins.contains(&"B2/A".to_string()), "the swap estimates no slew at B2/A: {:?}", pins);
    block
        .tracker(&floors)
        .try_add(&swap)
        .unwrap_or_else(|refusal| panic!("the swap at 270 ps is refused: {:?}", refusal));
}

// After the removal of B1 is kept, drv/Y and B2/A belong to a kept joined
// net, and a later edit's estimate there meets the joined ceiling.
#[test]
fn later_edit_estimated_past_the_joined_ceiling_on_a_kept_joined_net_is_refused() {
    let block = block(&[]);
    let mut floors = block.floors();
    let kept = block.removal(&["B1"]);
    floors.joined.extend(batch::joined_pins(&block.graph, &kept.effect));

    let mut problems = Problems::default();
    for pin in ["drv/Y", "B2/A"] {
        let refusal = block.tracker(&floors).try_add(&block.slew_at(pin, 270.0));
        problems.check(matches!(&refusal, Err(r) if r.reason == "slew"), || {
            format!("{} at 270 ps on the kept joined net: {:?}", pin, refusal)
        });
        let below = block.tracker(&floors).try_add(&block.slew_at(pin, 240.0));
        problems.check(below.is_ok(), || format!("{} at 240 ps on the kept joined net: {:?}", pin, below));
    }

    // g1/A lies on n2, which the removal of B1 leaves as it was
    let apart = block.tracker(&floors).try_add(&block.slew_at("g1/A", 270.0));
    problems.check(apart.is_ok(), || format!("g1/A at 270 ps off the joined net: {:?}", apart));
    problems.finish();
}

// ============================================================================
// Verification batches on a scripted timer
// ============================================================================

// Times every scene from the start, with a pin's slew replaced while the
// edit of an instance is applied.
struct SlewTimer {
    start: Vec<SceneTiming>,
    live: HashSet<String>,
    script: Vec<(String, String, f64)>,
}

impl SlewTimer {
    fn new(block: &Block, script: &[(&str, &str, f64)]) -> SlewTimer {
        SlewTimer {
            start: block.start.iter().map(|(_, timing)| timing.clone()).collect(),
            live: HashSet::new(),
            script: script
                .iter()
                .map(|(inst, pin, slew)| (inst.to_string(), pin.to_string(), *slew))
                .collect(),
        }
    }
}

fn instance(line: &EditLine) -> Option<&str> {
    match &line.edit {
        Edit::Swap { inst, .. }
        | Edit::Resize { inst, .. }
        | Edit::RemoveBuffer { inst, .. }
        | Edit::InsertBuffer { inst, .. } => Some(inst),
        Edit::Reroute { .. } => None,
    }
}

impl Timer for SlewTimer {
    fn apply(&mut self, lines: &[EditLine]) -> reclaim::Result<()> {
        self.live.extend(lines.iter().filter_map(instance).map(str::to_string));
        Ok(())
    }

    fn revert(&mut self, lines: &[EditLine]) -> reclaim::Result<()> {
        for inst in lines.iter().filter_map(instance) {
            self.live.remove(inst);
        }
        Ok(())
    }

    fn annotate(&mut self, _nets: &[(String, [Rc; 2])]) -> reclaim::Result<()> {
        Ok(())
    }

    fn unannotated(&mut self) -> reclaim::Result<HashSet<String>> {
        Ok(HashSet::new())
    }

    fn timing(&mut self) -> reclaim::Result<Vec<SceneTiming>> {
        let mut timings = self.start.clone();
        for timing in timings.iter_mut() {
            for (inst, pin, slew) in &self.script {
                if self.live.contains(inst) {
                    let entry = timing.pins.get_mut(pin).unwrap_or_else(|| panic!("no timed pin {}", pin));
                    entry.slew = Some(*slew);
                }
            }
        }
        Ok(timings)
    }
}

struct Verified {
    kept: Vec<String>,
    declines: Vec<Decline>,
}

fn verify(block: &Block, floors: &Floors, batch: Vec<Candidate>, script: &[(&str, &str, f64)]) -> Verified {
    let mut timer = SlewTimer::new(block, script);
    let outcome = batch::verify(&mut timer, floors, &block.graph, batch)
        .unwrap_or_else(|failure| panic!("verify failed: {}", failure.message));
    assert!(outcome.retry.is_empty(), "edits sent back: {}", outcome.retry.len());
    Verified {
        kept: outcome.kept.iter().map(|candidate| candidate.label.clone()).collect(),
        declines: outcome.declines,
    }
}

fn assert_reverted_for_slew(verified: &Verified, object: &str) {
    assert!(
        !verified.kept.iter().any(|label| label == object),
        "{} is kept; declines {:?}",
        object,
        verified.declines
    );
    let rows: Vec<&Decline> = verified.declines.iter().filter(|decline| decline.object == object).collect();
    assert!(
        rows.iter().any(|decline| decline.reason == "slew"),
        "{} is not declined with reason slew: {:?}",
        object,
        verified.declines
    );
}

fn assert_kept(verified: &Verified, object: &str) {
    assert!(
        verified.kept.iter().any(|label| label == object),
        "{} is not kept; declines {:?}",
        object,
        verified.declines
    );
}

#[test]
fn removal_timed_past_the_joined_ceiling_is_reverted_with_reason_slew() {
    let block = block(&[]);
    let floors = block.floors();
    let verified = verify(&block, &floors, vec![block.removal(&["B1"])], &[("B1", "B2/A", 270.0)]);
    assert_reverted_for_slew(&verified, "B1");
}

#[test]
fn removal_timed_past_the_joined_ceiling_at_its_driver_is_reverted() {
    let block = block(&[]);
    let floors = block.floors();
    let verified = verify(&block, &floors, vec![block.removal(&["B1"])], &[("B1", "drv/Y", 270.0)]);
    assert_reverted_for_slew(&verified, "B1");
}

#[test]
fn removal_timed_below_the_joined_ceiling_is_kept() {
    let block = block(&[]);
    let floors = block.floors();
    let verified = verify(&block, &floors, vec![block.removal(&["B1"])], &[("B1", "B2/A", 240.0)]);
    assert_kept(&verified, "B1");
}

#[test]
fn same_timed_slew_without_a_joined_net_is_kept() {
    let block = block(&[]);
    let floors = block.floors();
    let swap = block.swap("B1", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L");
    let verified = verify(&block, &floors, vec![swap], &[("B1", "B2/A", 270.0)]);
    assert_kept(&verified, "B1");
}

// B2/A starts at 280 ps, above the joined ceiling and below the spending
// ceiling. The removal leaves it there, which the joined ceiling still
// refuses, while a swap of B1 that leaves it there is kept.
#[test]
fn joined_ceiling_in_a_batch_is_not_raised_to_the_start_slew() {
    let block = block(&[("B2/A", 280.0)]);
    let floors = block.floors();
    let verified = verify(&block, &floors, vec![block.removal(&["B1"])], &[("B1", "B2/A", 280.0)]);
    assert_reverted_for_slew(&verified, "B1");

    let swap = block.swap("B1", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L");
    let verified = verify(&block, &floors, vec![swap], &[("B1", "B2/A", 280.0)]);
    assert_kept(&verified, "B1");
}

// The removal of B1 was kept in an earlier batch. A swap of B2 that the
// timer shows raising B2/A to 270 ps is then reverted, and kept where no
// net was joined.
#[test]
fn later_edit_timed_past_the_joined_ceiling_on_a_kept_joined_net_is_reverted() {
    let block = block(&[]);
    let swap = || block.swap("B2", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L");

    let mut floors = block.floors();
    floors.joined.extend(batch::joined_pins(&block.graph, &block.removal(&["B1"]).effect));
    let verified = verify(&block, &floors, vec![swap()], &[("B2", "B2/A", 270.0)]);
    assert_reverted_for_slew(&verified, "B2");

    let floors = block.floors();
    let verified = verify(&block, &floors, vec![swap()], &[("B2", "B2/A", 270.0)]);
    assert_kept(&verified, "B2");
}

// ============================================================================
// Rebuilt trees
// ============================================================================

// The default r, its joined ceiling (237.04 ps), and slews above and below
// that ceiling, both under the 304 ps spending ceiling
const TREE_R: f64 = 0.35;
const ABOVE: f64 = 270.0;
const BELOW: f64 = 230.0;

fn tree_ceiling() -> f64 {
    LIMIT / (1.0 + TREE_R)
}

// Two nodes a net, `res` kOhm between driver and load and `cap` fF at each
fn chain_routes(res: f64, cap: f64) -> RouteModel {
    let mut routes = RouteModel::default();
    for (net, driver, load) in [("n0", "drv/Y", "B1/A"), ("n1", "B1/Y", "B2/A"), ("n2", "B2/Y", "g1/A")] {
        routes.nets.insert(
            net.to_string(),
            Rc {
                cap: vec![cap, cap],
                res: vec![(0, 1, res)],
                pins: vec![(driver.to_string(), 0), (load.to_string(), 1)],
            },
        );
    }
    routes
}

// 0.5 kOhm and 10 fF a net: the empty tree puts g1/A at about 241 ps by
// the programme's estimate, between the two ceilings.
const HEAVY: (f64, f64) = (0.5, 5.0);

// 2 kOhm and 30 fF a net: every tree of less leakage has a pin above
// 237 ps by the programme's estimate.
const HEAVIER: (f64, f64) = (2.0, 15.0);

// The tree of drv/Y holds the repeaters B1 and B2 and the sink g1/A. Its
// nets need parasitics, or the tree is declined as unannotated. The
// programme takes r from the floors, as a run does.
fn rebuilt_trees(block: &Block, floors: &Floors) -> tree::TreeResult {
    let views: Vec<&SceneTiming> = block.start.iter().map(|(_, timing)| timing).collect();
    let headroom = tree::headrooms(&block.graph, floors, &views);
    let estimator = block.estimator();
    let patterns = Patterns {
        instances: Vec::new(),
        nets: Vec::new(),
        dont_use: Vec::new(),
    };
    let protection = Protection::find(&block.design, &block.library, &patterns);
    let roles: Vec<Role> = block
        .design
        .instances
        .iter()
        .map(|instance| match instance.name.as_str() {
            "B1" | "B2" => Role::Repeater,
            "drv" | "out" => Role::PortBuffer,
            _ => Role::Logic,
        })
        .collect();
    let ctx = TreeContext {
        estimator: &estimator,
        protection: &protection,
        roles: &roles,
        patterns: &patterns,
        headroom: &headroom,
        timings: &views,
        settings: TreeSettings {
            threads: 1,
            join_slew: floors.join_slew,
            ..TreeSettings::default()
        },
        drivers: None,
    };
    tree::rebuild_trees(&ctx, 1)
}

fn routed_block(routes: (f64, f64)) -> Block {
    let mut block = block(&[]);
    block.routes = chain_routes(routes.0, routes.1);
    block
}

fn tree_floors(block: &Block) -> Floors {
    let mut floors = block.floors();
    floors.join_slew = TREE_R;
    floors
}

fn removed(rebuilt: &tree::RebuiltTree) -> Vec<String> {
    rebuilt
        .lines
        .iter()
        .filter_map(|line| match &line.edit {
            Edit::RemoveBuffer { inst, .. } => Some(inst.clone()),
            _ => None,
        })
        .collect()
}

fn describe(result: &tree::TreeResult) -> String {
    let trees: Vec<String> = result
        .trees
        .iter()
        .map(|rebuilt| format!("{}: {:?}", rebuilt.label, rebuilt.lines))
        .collect();
    let declines: Vec<String> = result
        .declines
        .iter()
        .map(|decline| format!("{} {} {}", decline.object, decline.reason, decline.detail))
        .collect();
    format!("trees {:?}, declines {:?}", trees, declines)
}

// Largest slew of a tree's estimate in either corner, with its pin
fn worst_slew(block: &Block, rebuilt: &tree::RebuiltTree) -> (f64, String) {
    rebuilt
        .effect
        .electric
        .iter()
        .flatten()
        .filter(|electric| electric.check == Check::Slew)
        .map(|electric| (electric.value, block.graph.names[electric.pin].clone()))
        .fold((f64::NEG_INFINITY, String::new()), |worst, next| if next.0 > worst.0 { next } else { worst })
}

// On the heavy routes with r = 0.35 the tree of drv/Y is rebuilt with B1
// kept and B2 removed, so its pins are drv/Y, B1/A, B1/Y and g1/A. No
// removal joins n0, so drv/Y and B1/A are pins of the tree alone.
fn kept_tree(block: &Block, floors: &Floors) -> tree::RebuiltTree {
    let result = rebuilt_trees(block, floors);
    let rebuilt = result
        .trees
        .iter()
        .find(|rebuilt| rebuilt.label == "drv/Y")
        .unwrap_or_else(|| panic!("the tree of drv/Y is not rebuilt: {}", describe(&result)))
        .clone();
    assert_eq!(removed(&rebuilt), vec!["B2".to_string()], "the rebuilt tree: {}", describe(&result));
    rebuilt
}

fn tree_candidate(rebuilt: &tree::RebuiltTree) -> Candidate {
    Candidate {
        lines: rebuilt.lines.clone(),
        effect: rebuilt.effect.clone(),
        label: rebuilt.label.clone(),
        option: "rebuild_tree".into(),
        saved: 1.0,
    }
}

// The estimated slew at one pin set to one value; whether the estimate has
// a slew there
fn set_slew_at(effect: &mut Effect, graph: &Graph, pin: &str, value: f64) -> bool {
    let mut found = false;
    for electric in effect.electric.iter_mut().flatten() {
        if electric.check == Check::Slew && graph.names[electric.pin] == pin {
            electric.value = value;
            found = true;
        }
    }
    found
}

const TREE_PINS: [&str; 3] = ["drv/Y", "B1/A", "g1/A"];

// The light routes' tree removes both repeaters. 270 ps at every pin it
// estimates is refused, and 230 ps is taken.
#[test]
fn rebuilt_tree_estimated_past_the_joined_ceiling_is_refused_with_reason_slew() {
    let block = routed_block((0.05, 0.5));
    let floors = tree_floors(&block);
    let result = rebuilt_trees(&block, &floors);
    let rebuilt = result
        .trees
        .iter()
        .find(|rebuilt| rebuilt.label == "drv/Y")
        .unwrap_or_else(|| panic!("the tree of drv/Y is not rebuilt: {}", describe(&result)));
    let mut problems = Problems::default();
    let as_estimated = block.tracker(&floors).try_add(&rebuilt.effect);
    problems.check(as_estimated.is_ok(), || format!("the tree as estimated is refused: {:?}", as_estimated));

    let mut below = rebuilt.effect.clone();
    let pins = set_slews(&mut below, &block.graph, BELOW);
    problems.check(pins.contains(&"g1/A".to_string()), || format!("the tree estimates no slew at g1/A: {:?}", pins));
    let outcome = block.tracker(&floors).try_add(&below);
    problems.check(outcome.is_ok(), || format!("the tree at {} ps on {:?} is refused: {:?}", BELOW, pins, outcome));

    let mut above = rebuilt.effect.clone();
    set_slews(&mut above, &block.graph, ABOVE);
    let outcome = block.tracker(&floors).try_add(&above);
    problems.check(matches!(&outcome, Err(refusal) if refusal.reason == "slew"), || {
        format!("the tree at {} ps on {:?}: {:?}", ABOVE, pins, outcome)
    });
    problems.finish();
}

// One pin at a time, on the tree that keeps B1: drv/Y and B1/A lie on n0,
// which no removal joins.
#[test]
fn every_estimated_pin_of_a_rebuilt_tree_has_the_joined_ceiling() {
    let block = routed_block(HEAVY);
    let floors = tree_floors(&block);
    let rebuilt = kept_tree(&block, &floors);
    let mut problems = Problems::default();
    for pin in TREE_PINS {
        let mut effect = rebuilt.effect.clone();
        if !set_slew_at(&mut effect, &block.graph, pin, ABOVE) {
            problems.check(false, || format!("the tree estimates no slew at {}", pin));
            continue;
        }
        let outcome = block.tracker(&floors).try_add(&effect);
        problems.check(matches!(&outcome, Err(refusal) if refusal.reason == "slew"), || {
            format!("{} at {} ps in the tree's estimate: {:?}", pin, ABOVE, outcome)
        });
        let mut effect = rebuilt.effect.clone();
        set_slew_at(&mut effect, &block.graph, pin, BELOW);
        let outcome = block.tracker(&floors).try_add(&effect);
        problems.check(outcome.is_ok(), || format!("{} at {} ps in the tree's estimate: {:?}", pin, BELOW, outcome));
    }
    problems.finish();
}

#[test]
fn rebuilt_tree_timed_past_the_joined_ceiling_is_reverted_with_reason_slew() {
    let block = routed_block(HEAVY);
    let floors = tree_floors(&block);
    let rebuilt = kept_tree(&block, &floors);
    let mut problems = Problems::default();
    for pin in TREE_PINS {
        let verified = verify(&block, &floors, vec![tree_candidate(&rebuilt)], &[("B2", pin, ABOVE)]);
        let declined = verified
            .declines
            .iter()
            .any(|decline| decline.object == "drv/Y" && decline.reason == "slew");
        problems.check(verified.kept.is_empty() && declined, || {
            format!("{} timed at {} ps: kept {:?}, declines {:?}", pin, ABOVE, verified.kept, verified.declines)
        });
    }
    problems.finish();
}

// B1/Y drives the net that the tree lays anew from n1 and n2.
#[test]
fn rebuilt_tree_timed_past_the_joined_ceiling_at_a_kept_repeater_output_is_reverted() {
    let block = routed_block(HEAVY);
    let floors = tree_floors(&block);
    let rebuilt = kept_tree(&block, &floors);
    let verified = verify(&block, &floors, vec![tree_candidate(&rebuilt)], &[("B2", "B1/Y", ABOVE)]);
    assert_reverted_for_slew(&verified, "drv/Y");
}

#[test]
fn rebuilt_tree_timed_below_the_joined_ceiling_is_kept() {
    let block = routed_block(HEAVY);
    let floors = tree_floors(&block);
    let rebuilt = kept_tree(&block, &floors);
    let mut problems = Problems::default();
    for pin in ["drv/Y", "B1/A", "B1/Y", "g1/A"] {
        let verified = verify(&block, &floors, vec![tree_candidate(&rebuilt)], &[("B2", pin, BELOW)]);
        problems.check(verified.kept.contains(&"drv/Y".to_string()), || {
            format!("{} timed at {} ps: declines {:?}", pin, BELOW, verified.declines)
        });
    }
    problems.finish();
}

// After the tree is kept, its pins carry the joined ceiling into the later
// steps; g1/Y lies beyond the tree's sink and does not.
#[test]
fn later_edit_estimated_past_the_joined_ceiling_on_a_kept_tree_is_refused() {
    let block = routed_block(HEAVY);
    let mut floors = tree_floors(&block);
    let rebuilt = kept_tree(&block, &floors);
    floors.joined.extend(batch::joined_pins(&block.graph, &rebuilt.effect));

    let mut problems = Problems::default();
    for pin in TREE_PINS {
        let refusal = block.tracker(&floors).try_add(&block.slew_at(pin, ABOVE));
        problems.check(matches!(&refusal, Err(r) if r.reason == "slew"), || {
            format!("{} at {} ps on the kept tree: {:?}", pin, ABOVE, refusal)
        });
        let below = block.tracker(&floors).try_add(&block.slew_at(pin, BELOW));
        problems.check(below.is_ok(), || format!("{} at {} ps on the kept tree: {:?}", pin, BELOW, below));
    }
    let apart = block.tracker(&floors).try_add(&block.slew_at("g1/Y", ABOVE));
    problems.check(apart.is_ok(), || format!("g1/Y at {} ps off the tree: {:?}", ABOVE, apart));
    problems.finish();
}

#[test]
fn later_edit_estimated_past_the_joined_ceiling_at_a_kept_repeater_output_is_refused() {
    let block = routed_block(HEAVY);
    let mut floors = tree_floors(&block);
    let rebuilt = kept_tree(&block, &floors);
    floors.joined.extend(batch::joined_pins(&block.graph, &rebuilt.effect));
    let refusal = block.tracker(&floors).try_add(&block.slew_at("B1/Y", ABOVE));
    assert!(
        matches!(&refusal, Err(r) if r.reason == "slew"),
        "B1/Y at {} ps on the kept tree: {:?}",
        ABOVE,
        refusal
    );
}

// Swaps of g1 and of B1 that the timer shows raising g1/A and B1/A to
// 270 ps, after the tree was kept in an earlier batch, and with no tree
#[test]
fn later_edit_timed_past_the_joined_ceiling_on_a_kept_tree_is_reverted() {
    let block = routed_block(HEAVY);
    let mut floors = tree_floors(&block);
    let rebuilt = kept_tree(&block, &floors);
    floors.joined.extend(batch::joined_pins(&block.graph, &rebuilt.effect));
    let apart = tree_floors(&block);

    let mut problems = Problems::default();
    for (inst, old, new, pin) in [
        ("g1", "INVx2_ASAP7_75t_SL", "INVx2_ASAP7_75t_L", "g1/A"),
        ("B1", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L", "B1/A"),
    ] {
        let swap = || block.swap(inst, old, new);
        let verified = verify(&block, &floors, vec![swap()], &[(inst, pin, ABOVE)]);
        let declined = verified.declines.iter().any(|decline| decline.object == inst && decline.reason == "slew");
        problems.check(verified.kept.is_empty() && declined, || {
            format!("swap of {} with {} at {} ps on the kept tree: declines {:?}", inst, pin, ABOVE, verified.declines)
        });
        let verified = verify(&block, &apart, vec![swap()], &[(inst, pin, ABOVE)]);
        problems.check(verified.kept.contains(&inst.to_string()), || {
            format!("swap of {} with {} at {} ps and no tree: declines {:?}", inst, pin, ABOVE, verified.declines)
        });
    }
    problems.finish();
}

// With r = 0 the programme removes both repeaters and spends g1/A past
// 237 ps. With r = 0.35 it still saves leakage, on a tree whose every
// estimated slew stays below 237 ps, so the empty tree is not among them.
#[test]
fn tree_programme_spends_slew_only_to_the_joined_ceiling() {
    let block = routed_block(HEAVY);
    let mut floors = block.floors();
    floors.join_slew = 0.0;
    let free = rebuilt_trees(&block, &floors);
    let Some(rebuilt) = free.trees.iter().find(|rebuilt| rebuilt.label == "drv/Y") else {
        panic!("with r = 0 the tree of drv/Y is not rebuilt: {}", describe(&free));
    };
    let (worst, pin) = worst_slew(&block, rebuilt);
    assert!(
        worst > tree_ceiling() + 1.0 && worst < SPEND,
        "with r = 0 the tree's worst slew is {} ps at {}, not between the ceilings: {}",
        worst,
        pin,
        describe(&free)
    );

    let floors = tree_floors(&block);
    let bound = rebuilt_trees(&block, &floors);
    let Some(rebuilt) = bound.trees.iter().find(|rebuilt| rebuilt.label == "drv/Y") else {
        panic!("with r = {} the tree of drv/Y is not rebuilt: {}", TREE_R, describe(&bound));
    };
    let (worst, pin) = worst_slew(&block, rebuilt);
    assert!(
        worst <= tree_ceiling() + 0.01,
        "with r = {} the tree spends {} ps at {}, past {}: {}",
        TREE_R,
        worst,
        pin,
        tree_ceiling(),
        describe(&bound)
    );
    assert!(
        removed(rebuilt).len() < 2,
        "with r = {} the tree still removes both repeaters: {}",
        TREE_R,
        describe(&bound)
    );
}

// With r = 0 the programme rebuilds the tree with a pin between the two
// ceilings. With r = 0.35 every solution passes 237 ps, so the tree is
// left as it is.
#[test]
fn tree_whose_only_solutions_pass_the_joined_ceiling_is_not_rebuilt() {
    let block = routed_block(HEAVIER);
    let mut floors = block.floors();
    floors.join_slew = 0.0;
    let free = rebuilt_trees(&block, &floors);
    let Some(rebuilt) = free.trees.iter().find(|rebuilt| rebuilt.label == "drv/Y") else {
        panic!("with r = 0 the tree of drv/Y is not rebuilt: {}", describe(&free));
    };
    let (worst, pin) = worst_slew(&block, rebuilt);
    assert!(
        worst > tree_ceiling() + 1.0 && worst < SPEND,
        "with r = 0 the tree's worst slew is {} ps at {}, not between the ceilings: {}",
        worst,
        pin,
        describe(&free)
    );

    let floors = tree_floors(&block);
    let bound = rebuilt_trees(&block, &floors);
    let passing: Vec<String> = bound
        .trees
        .iter()
        .filter(|rebuilt| rebuilt.label == "drv/Y")
        .map(|rebuilt| {
            let (worst, pin) = worst_slew(&block, rebuilt);
            format!("{} ps at {}", worst, pin)
        })
        .collect();
    assert!(
        passing.is_empty(),
        "with r = {} the tree of drv/Y is rebuilt with {:?}: {}",
        TREE_R,
        passing,
        describe(&bound)
    );
}

// ============================================================================
// Runs on the reroute floor block
// ============================================================================

// The block of tests/cases/spec/spec_reroute_floor/block on the scripted
// stand-in sessions, with every endpoint outside its guard. Its repeaters
// are b1 and b2 on nT (driven by t1, and loading x, s, b1 and b2), and b4
// between nL (driven by pl) and nM (to u). Every pin starts at 20 ps. A
// rule `effect SESSION WHEN SCENE PIN slew DELTA` raises a pin's slew in
// every session where WHEN holds.
struct Run {
    name: String,
    output: PathBuf,
    exit: Exit,
}

fn rr_settings(output: &Path, trees: bool, extra: &str) -> String {
    let block = case("spec_reroute_floor/block");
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

[guard]
setup = 10
hold  = 5

[route]
threads = 1

[run]
output   = "{output}"
openroad = "{openroad}"
timeout  = 60
rounds   = 1
trees    = {trees}

{extra}"#,
        block = block.display(),
        lib = lib.display(),
        own = own.display(),
        output = output.display(),
        openroad = common::bench_standin().display(),
        trees = trees,
        extra = extra,
    )
}

// `extra` holds further settings tables, and may name files of the run's
// folder as {folder}.
fn rr_run(name: &str, rules: &str, trees: bool, extra: &str, files: &[(&str, &str)]) -> Run {
    let folder = scratch(&format!("joined_{}", name));
    let case_folder = folder.join("case");
    write(&case_folder.join("rules.tsv"), rules);
    for (file, text) in files {
        write(&folder.join(file), text);
    }
    let output = folder.join("out");
    let settings = folder.join("settings.toml");
    let extra = extra.replace("{folder}", &folder.display().to_string());
    write(&settings, &rr_settings(&output, trees, &extra));
    let exit = reclaim(
        &["run", &settings.to_string_lossy()],
        &[
            ("STANDIN_DESIGN", &case("spec_reroute_floor/block").to_string_lossy()),
            ("STANDIN_CASE", &case_folder.to_string_lossy()),
            ("STANDIN_LOG", &folder.join("sessions.log").to_string_lossy()),
        ],
        &[],
    );
    assert_eq!(exit.code, 0, "{}: {}", name, exit.text());
    Run {
        name: name.to_string(),
        output,
        exit,
    }
}

impl Run {
    fn declined(&self) -> Vec<Vec<String>> {
        read(&self.output.join("declined.tsv"))
            .lines()
            .skip(1)
            .map(|line| line.split('\t').map(str::to_string).collect())
            .collect()
    }

    fn edits_of(&self, kind: &str, inst: &str) -> Vec<Vec<String>> {
        edit_rows(&read(&self.output.join("changes.tsv")))
            .into_iter()
            .filter(|fields| fields[0] == kind && fields[2] == inst)
            .collect()
    }

    fn declined_for(&self, object: &str, reason: &str) -> bool {
        self.declined()
            .iter()
            .any(|row| row.first().map(String::as_str) == Some(object) && row.get(2).map(String::as_str) == Some(reason))
    }

    fn context(&self) -> String {
        format!(
            "{}\ndeclined:\n{}\nchanges:\n{}\nstderr:\n{}",
            self.name,
            read(&self.output.join("declined.tsv")),
            read(&self.output.join("changes.tsv")),
            self.exit.stderr
        )
    }
}

// u/A at 270 ps while b4 is removed
const U_SLEW: &str = "effect * b4=removed * u/A slew 250\n";

fn check_removed(run: &Run, inst: &str, problems: &mut Problems) {
    problems.check(run.edits_of("remove_buffer", inst).len() == 1, || {
        format!("{} is not removed:\n{}", inst, run.context())
    });
}

fn check_declined_for_slew(run: &Run, inst: &str, kind: &str, problems: &mut Problems) {
    problems.check(run.edits_of(kind, inst).is_empty(), || {
        format!("{} takes a {} line:\n{}", inst, kind, run.context())
    });
    problems.check(run.declined_for(inst, "slew"), || {
        format!("{} is not declined with reason slew:\n{}", inst, run.context())
    });
}

#[test]
fn run_declines_a_removal_whose_joined_pin_passes_the_joined_ceiling() {
    let run = rr_run("run_removal", U_SLEW, false, "", &[]);
    let mut problems = Problems::default();
    check_declined_for_slew(&run, "b4", "remove_buffer", &mut problems);
    check_removed(&run, "b1", &mut problems);
    problems.finish();
}

// With r = 0 the joined ceiling is the limit, so u/A at 270 ps meets only
// the 304 ps spending ceiling.
#[test]
fn run_keeps_the_same_removal_with_join_slew_zero() {
    let run = rr_run("run_removal_r0", U_SLEW, false, "[electrical]\njoin_slew = 0\n", &[]);
    let mut problems = Problems::default();
    check_removed(&run, "b4", &mut problems);
    problems.finish();
}

fn scenes_noise(slew: f64, relative: Option<f64>) -> String {
    let scenes: Vec<(&str, f64, f64, Option<f64>)> = ["func/slow", "func/fast", "test/slow", "test/fast"]
        .iter()
        .map(|name| (*name, slew, 0.1, relative))
        .collect();
    noise_json(&scenes)
}

// A start noise file with slew_noise_rel 0.3 sets r from the start of the
// run, whatever electrical.join_slew says.
#[test]
fn electrical_noise_file_sets_r_from_the_start_of_the_run() {
    let noise = scenes_noise(1.0, Some(0.3));
    let run = rr_run(
        "run_noise_rel",
        U_SLEW,
        false,
        "[electrical]\njoin_slew = 0\nnoise = \"{folder}/start_noise.json\"\n",
        &[("start_noise.json", &noise)],
    );
    let mut problems = Problems::default();
    check_declined_for_slew(&run, "b4", "remove_buffer", &mut problems);
    problems.finish();
}

// 60 ps of slew noise in the start noise file puts the spending ceiling at
// 260 ps, below u/A's 270 ps, with no joined ceiling in the way.
#[test]
fn electrical_noise_file_sets_the_slew_margin_from_the_start_of_the_run() {
    let noise = scenes_noise(60.0, None);
    let run = rr_run(
        "run_noise_margin",
        U_SLEW,
        false,
        "[electrical]\njoin_slew = 0\nnoise = \"{folder}/start_noise.json\"\n",
        &[("start_noise.json", &noise)],
    );
    let mut problems = Problems::default();
    check_declined_for_slew(&run, "b4", "remove_buffer", &mut problems);
    problems.finish();
}

// s/A at 270 ps whenever s is swapped. The removals of b1 and b2 make s/A
// a pin of a kept joined net before the cell options are tried, so s keeps
// its master; with both repeaters protected, nT is never joined and s is
// swapped.
#[test]
fn run_refuses_a_later_edit_past_the_joined_ceiling_on_a_kept_joined_net() {
    let rules = "effect * s=INVx2* * s/A slew 250\n";
    let joined = rr_run("run_later", rules, false, "", &[]);
    let mut problems = Problems::default();
    problems.check(
        !joined.edits_of("remove_buffer", "b1").is_empty() || !joined.edits_of("remove_buffer", "b2").is_empty(),
        || format!("neither b1 nor b2 is removed, so nT is not joined:\n{}", joined.context()),
    );
    check_declined_for_slew(&joined, "s", "swap", &mut problems);

    let apart = rr_run("run_later_apart", rules, false, "[protect]\ninstances = [\"b1\", \"b2\"]\n", &[]);
    problems.check(apart.edits_of("swap", "s").len() == 1, || {
        format!("s is not swapped where nT is not joined:\n{}", apart.context())
    });
    problems.finish();
}

// The tree of pl/Y, rebuilt without b4, has u/A for its sink. At 270 ps
// in the batch the tree is declined and b4 stays, and at 230 ps, below the
// joined ceiling of 237.04 ps with the default r, the tree is kept.
#[test]
fn run_declines_a_rebuilt_tree_whose_pin_lies_between_the_two_ceilings() {
    let run = rr_run("run_tree", U_SLEW, true, "", &[]);
    let mut problems = Problems::default();
    problems.check(run.edits_of("remove_buffer", "b4").is_empty(), || {
        format!("b4 is removed:\n{}", run.context())
    });
    problems.check(run.declined_for("pl/Y", "slew"), || {
        format!("the tree of pl/Y is not declined with reason slew:\n{}", run.context())
    });
    problems.finish();
}

#[test]
fn run_keeps_a_rebuilt_tree_whose_pin_lies_below_the_joined_ceiling() {
    let run = rr_run("run_tree_below", "effect * b4=removed * u/A slew 210\n", true, "", &[]);
    let mut problems = Problems::default();
    check_removed(&run, "b4", &mut problems);
    problems.check(!run.declined_for("pl/Y", "slew"), || {
        format!("the tree of pl/Y is declined with reason slew:\n{}", run.context())
    });
    problems.finish();
}

// As for a kept joined net, with trees on: the tree of t1/Y, rebuilt
// without b1 or b2, has s/A for its sink, so the later swap of s that
// raises s/A to 270 ps is declined. With b1 and b2 protected t1/Y drives
// no tree, and s is swapped.
#[test]
fn run_refuses_a_later_edit_past_the_joined_ceiling_on_a_kept_tree() {
    let rules = "effect * s=INVx2* * s/A slew 250\n";
    let kept = rr_run("run_later_tree", rules, true, "", &[]);
    let mut problems = Problems::default();
    let tree_lines = edit_rows(&read(&kept.output.join("changes.tsv")))
        .into_iter()
        .filter(|fields| fields[1] != "0")
        .count();
    problems.check(tree_lines > 0, || format!("no tree is kept:\n{}", kept.context()));
    check_declined_for_slew(&kept, "s", "swap", &mut problems);

    let apart = rr_run(
        "run_later_tree_apart",
        rules,
        true,
        "[protect]\ninstances = [\"b1\", \"b2\"]\n",
        &[],
    );
    problems.check(apart.edits_of("swap", "s").len() == 1, || {
        format!("s is not swapped where t1/Y drives no tree:\n{}", apart.context())
    });
    problems.finish();
}
