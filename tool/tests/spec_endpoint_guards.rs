// ----------------------------------------------------------------------------
// spec_endpoint_guards.rs : guards raised to each endpoint's own noise
// ----------------------------------------------------------------------------

mod common;

use std::collections::BTreeSet;
use std::path::{Path, PathBuf};

use serde_json::Value;

use reclaim::changes;
use reclaim::floors::{self, EndpointNoise, Floors, Guards, Level, Noise};
use reclaim::model::{Scene, SceneTiming};

use common::{bench_block, case, endpoint, line_of, names_line, read, reclaim, write, Bench, Exit, Problems};

const GUARDS: Guards = Guards {
    setup: 10.0,
    hold: 5.0,
};

const HEADER: &str = "scene\tendpoint\tsetup_move\thold_move";

fn scene(name: &str) -> Scene {
    let (mode, corner) = name.split_once('/').expect("MODE/CORNER");
    Scene {
        mode: mode.to_string(),
        corner: corner.to_string(),
    }
}

fn timing(rows: &[(&str, f64, f64)]) -> SceneTiming {
    SceneTiming {
        endpoints: rows
            .iter()
            .map(|(pin, setup, hold)| endpoint(pin, Some(*setup), Some(*hold)))
            .collect(),
        ..SceneTiming::default()
    }
}

// WNS 20 ps at b/D, so every setup bar floor is 20 ps and every hold bar 0.
fn start() -> Vec<(Scene, SceneTiming)> {
    let rows = [
        ("a/D", 40.0, 7.0),
        ("b/D", 20.0, 2.0),
        ("c/D", 70.0, 30.0),
        ("d/D", 30.0, 30.0),
    ];
    ["func/slow", "test/fast"]
        .iter()
        .map(|name| (scene(name), timing(&rows)))
        .collect()
}

fn parse(text: &str) -> EndpointNoise {
    EndpointNoise::parse(text).unwrap_or_else(|message| panic!("{}\n{}", message, text))
}

fn file_text(rows: &[&str]) -> String {
    let mut text = format!("{}\n", HEADER);
    for row in rows {
        text.push_str(&row.replace(' ', "\t"));
        text.push('\n');
    }
    text
}

// Moves are after less before, and a rise raises a guard as a fall does.
// a/D raised in both scenes, b/D's moves below the common guards, c/D's
// setup raised far in func/slow only.
fn raising() -> EndpointNoise {
    parse(&file_text(&[
        "func/slow a/D -14.000 6.000",
        "func/slow b/D -3.000 1.000",
        "func/slow c/D 60.000 0.000",
        "test/fast a/D -30.000 -30.000",
    ]))
}

fn floor_of<'f>(floors: &'f Floors, scene: &str, pin: &str) -> &'f floors::EndFloor {
    let index = floors
        .scenes
        .iter()
        .position(|floors| floors.scene.name() == scene)
        .unwrap_or_else(|| panic!("no scene {}", scene));
    floors.scenes[index]
        .endpoints
        .get(pin)
        .unwrap_or_else(|| panic!("no endpoint {} in {}", pin, scene))
}

// ============================================================================
// noise_endpoints.tsv
// ============================================================================

// The moves are signed, and an endpoint's noise is the size of its move.
#[test]
fn endpoint_noise_file_gives_each_endpoint_the_size_of_its_moves() {
    let noise = parse(&file_text(&[
        "func/slow dout -2.500 0.000",
        "test/fast dout 0.000 0.020",
        "test/fast ram0/D 1.250 -3.000",
        "test/slow ram0/D -0.500 -0.001",
    ]));
    assert_eq!(noise.get("func/slow", "dout"), (2.5, 0.0));
    assert_eq!(noise.get("test/fast", "dout"), (0.0, 0.02));
    assert_eq!(noise.get("test/fast", "ram0/D"), (1.25, 3.0));
    assert_eq!(noise.get("test/slow", "ram0/D"), (0.5, 0.001));

    // an endpoint or scene that the file does not name did not move
    assert_eq!(noise.get("func/fast", "dout"), (0.0, 0.0));
    assert_eq!(noise.get("func/slow", "ram0/D"), (0.0, 0.0));

    let empty = parse(&format!("{}\n", HEADER));
    assert_eq!(empty.get("func/slow", "dout"), (0.0, 0.0));
}

fn bad_files() -> Vec<(&'static str, String)> {
    vec![
        ("another header", "scene\tpin\tsetup_move\thold_move\nfunc/slow\tdout\t1.0\t0.0\n".to_string()),
        (
            "the header of losses",
            "scene\tendpoint\tsetup_loss\thold_loss\nfunc/slow\tdout\t1.0\t0.0\n".to_string(),
        ),
        ("a header not tab separated", "scene endpoint setup_move hold_move\n".to_string()),
        ("no header", "func/slow\tdout\t1.0\t0.0\n".to_string()),
        ("an empty file", String::new()),
        ("a short line", file_text(&["func/slow dout 1.0"])),
        ("a move that is not a number", file_text(&["func/slow dout fast 0.0"])),
        ("a move of nan", file_text(&["func/slow dout nan 0.0"])),
        (
            "an endpoint twice in one scene",
            file_text(&["func/slow dout 1.0 0.0", "test/fast dout 1.0 0.0", "func/slow dout 2.0 0.0"]),
        ),
    ]
}

#[test]
fn endpoint_noise_file_refusals() {
    let mut problems = Problems::default();
    for (label, text) in bad_files() {
        problems.check(EndpointNoise::parse(&text).is_err(), || format!("{} was read:\n{}", label, text));
    }
    problems.finish();

    // one endpoint in two scenes is two entries
    let noise = parse(&file_text(&["func/slow dout 1.0 0.0", "test/fast dout 2.0 0.5"]));
    assert_eq!(noise.get("test/fast", "dout"), (2.0, 0.5));
}

// A file that does not read stops the run with code 2, naming the key and
// its line, before any output is written.
#[test]
fn settings_refuse_an_endpoint_noise_file_that_does_not_read() {
    let mut problems = Problems::default();
    let mut cases: Vec<(&str, Option<String>)> = bad_files()
        .into_iter()
        .map(|(label, text)| (label, Some(text)))
        .collect();
    cases.push(("a missing file", None));
    for (index, (label, text)) in cases.into_iter().enumerate() {
        let bench = Bench::new(
            &format!("guards_refused_{}", index),
            "spec_endpoint_guards/raised",
            1,
            "[guard]\nsetup = 10\nhold  = 5\nendpoint_noise = \"noise_endpoints.tsv\"\n",
        );
        if let Some(text) = &text {
            write(&bench.folder.join("noise_endpoints.tsv"), text);
        }
        let line = line_of(&read(&bench.settings), "endpoint_noise");
        let exit = bench.run();
        let message = format!("{}{}", exit.stdout, exit.stderr);
        problems.check(exit.code == 2, || format!("{}: {}", label, exit.text()));
        problems.check(message.contains("guard.endpoint_noise"), || {
            format!("{}: the key is not named:\n{}", label, message)
        });
        problems.check(names_line(&message, line), || {
            format!("{}: line {} is not named:\n{}", label, line, message)
        });
        problems.check(!bench.output.exists(), || format!("{}: an output folder was written", label));
    }
    problems.finish();
}

// ============================================================================
// Guards and spending floors of each endpoint
// ============================================================================

// Each guard is max(common, |own move|), and F = min(S, B + guard) with
// B = 20 ps for setup and 0 for hold. a/D's hold rise of 6 ps and c/D's
// setup rise of 60 ps raise their guards as far as a fall would.
#[test]
fn each_endpoint_guard_is_the_larger_of_the_common_guard_and_the_size_of_its_move() {
    let mut floors = Floors::new(&start(), 1.0, GUARDS);
    floors.raise_guards(&raising());

    let expected = [
        // scene, endpoint, setup guard, hold guard, setup spend, hold spend
        ("func/slow", "a/D", 14.0, 6.0, 34.0, 6.0),
        ("func/slow", "b/D", 10.0, 5.0, 20.0, 2.0),
        ("func/slow", "c/D", 60.0, 5.0, 70.0, 5.0),
        ("func/slow", "d/D", 10.0, 5.0, 30.0, 5.0),
        ("test/fast", "a/D", 30.0, 30.0, 40.0, 7.0),
        ("test/fast", "b/D", 10.0, 5.0, 20.0, 2.0),
        ("test/fast", "c/D", 10.0, 5.0, 30.0, 5.0),
        ("test/fast", "d/D", 10.0, 5.0, 30.0, 5.0),
    ];
    let mut problems = Problems::default();
    for (scene, pin, setup_guard, hold_guard, setup_spend, hold_spend) in expected {
        let floor = floor_of(&floors, scene, pin);
        let found = (
            floor.setup_guard,
            floor.hold_guard,
            floor.setup_spend,
            floor.hold_spend,
            floor.setup_bar,
            floor.hold_bar,
        );
        let wanted = (
            setup_guard,
            hold_guard,
            Some(setup_spend),
            Some(hold_spend),
            Some(20.0_f64.min(floor.setup_start.unwrap())),
            Some(0.0),
        );
        problems.check(found == wanted, || {
            format!("{} {}: guards, spending and bar floors {:?}, expected {:?}", scene, pin, found, wanted)
        });
    }
    problems.finish();
}

// guard.noise raises the common guards to 12 ps of setup; an endpoint move
// of -11 ps leaves that, one of +14 ps raises it.
#[test]
fn endpoint_move_below_the_noise_file_guard_keeps_the_common_guard() {
    let measured = Noise {
        setup: 12.0,
        hold: 4.0,
        ..Noise::default()
    };
    let common = floors::guards(GUARDS.setup, GUARDS.hold, Some(&measured));
    assert_eq!(common, Guards { setup: 12.0, hold: 5.0 });

    let mut floors = Floors::new(&start(), 1.0, common);
    floors.raise_guards(&parse(&file_text(&["func/slow a/D -11.000 0.000", "func/slow d/D 14.000 0.000"])));
    let a = floor_of(&floors, "func/slow", "a/D");
    assert_eq!((a.setup_guard, a.setup_spend), (12.0, Some(32.0)));
    let d = floor_of(&floors, "func/slow", "d/D");
    assert_eq!((d.setup_guard, d.setup_spend), (14.0, Some(30.0)));
}

// a/D's raised spending floors are 34 ps of setup and 6 ps of hold in
// func/slow; a slack 0.01 ps under them meets them, 0.02 ps under misses.
#[test]
fn raised_spending_floor_is_met_within_the_tolerance() {
    let mut floors = Floors::new(&start(), 1.0, GUARDS);
    floors.raise_guards(&raising());
    let index = floors
        .scenes
        .iter()
        .position(|floors| floors.scene.name() == "func/slow")
        .unwrap();
    let misses = |setup: f64, hold: f64| {
        let now = timing(&[("a/D", setup, hold), ("b/D", 20.0, 2.0), ("c/D", 70.0, 30.0), ("d/D", 30.0, 30.0)]);
        floors.endpoint_misses(index, &now, Level::Spend)
    };

    assert!(misses(33.99, 5.99).is_empty(), "{:?}", misses(33.99, 5.99));

    let found = misses(33.98, 5.98);
    let named: Vec<(&str, bool, f64)> = found
        .iter()
        .map(|miss| (miss.pin.as_str(), miss.hold, miss.floor))
        .collect();
    assert_eq!(named.len(), 2, "{:?}", found);
    assert!(named.contains(&("a/D", false, 34.0)), "{:?}", found);
    assert!(named.contains(&("a/D", true, 6.0)), "{:?}", found);
}

// The losses come from dumps with three decimals, as in a run. Counted:
// a/D's 14.02 ps of setup against its own 14 ps guard, and c/D's 7.5 ps of
// hold against the common 5 ps. Not counted: 10.01 ps of setup at b/D and
// at d/D against the common 10 ps, which is exactly the tolerance past it,
// and a/D's 29 ps in test/fast against its own 30 ps.
#[test]
fn below_noise_counts_losses_past_each_endpoint_own_guard() {
    let start = start();
    let mut floors = Floors::new(&start, 1.0, GUARDS);
    floors.raise_guards(&raising());

    let replay = vec![
        (
            scene("func/slow"),
            timing(&[("a/D", 25.98, 7.0), ("b/D", 9.99, 2.0), ("c/D", 70.0, 22.5), ("d/D", 19.99, 30.0)]),
        ),
        (
            scene("test/fast"),
            timing(&[("a/D", 11.0, 7.0), ("b/D", 20.0, 2.0), ("c/D", 70.0, 30.0), ("d/D", 30.0, 30.0)]),
        ),
    ];
    let measured = Noise::measure(&start, &replay, "changes.tsv", 2);
    let (count, worst) = floors.below_noise(&measured);
    assert_eq!(count, 2, "endpoints past their guard, worst excess {}", worst);
    assert!((worst - 2.5).abs() < 1e-6, "worst excess {}", worst);
}

// The same endpoints with rises instead of falls, since an endpoint's noise
// is the size of its move. Counted: a/D's rise of 14.02 ps of setup against
// its own 14 ps guard, and c/D's 7.5 ps of hold against the common 5 ps. Not
// counted: rises of 10.01 ps of setup at b/D and at d/D against the common
// 10 ps, and a/D's 29 ps in test/fast against its own 30 ps.
#[test]
fn below_noise_counts_rises_past_each_endpoint_own_guard() {
    let start = start();
    let mut floors = Floors::new(&start, 1.0, GUARDS);
    floors.raise_guards(&raising());

    let replay = vec![
        (
            scene("func/slow"),
            timing(&[("a/D", 54.02, 7.0), ("b/D", 30.01, 2.0), ("c/D", 70.0, 37.5), ("d/D", 40.01, 30.0)]),
        ),
        (
            scene("test/fast"),
            timing(&[("a/D", 69.0, 7.0), ("b/D", 20.0, 2.0), ("c/D", 70.0, 30.0), ("d/D", 30.0, 30.0)]),
        ),
    ];
    let measured = Noise::measure(&start, &replay, "changes.tsv", 2);
    let (count, worst) = floors.below_noise(&measured);
    assert_eq!(count, 2, "endpoints past their guard, worst excess {}", worst);
    assert!((worst - 2.5).abs() < 1e-6, "worst excess {}", worst);
}

// ============================================================================
// Runs on the bench block
// ============================================================================

fn cases_file(name: &str) -> PathBuf {
    case(&format!("spec_endpoint_guards/{}", name))
}

fn guard_settings(noise_file: Option<&str>) -> String {
    let mut text = String::from("[guard]\nsetup = 10\nhold  = 5\n");
    if let Some(name) = noise_file {
        text.push_str(&format!("endpoint_noise = \"{}\"\n", cases_file(name).display()));
    }
    text
}

fn run(name: &str, case_folder: &str, noise_file: Option<&str>) -> (Bench, Exit) {
    let bench = Bench::new(name, case_folder, 1, &guard_settings(noise_file));
    let exit = bench.run();
    assert!(exit.code == 0 || exit.code == 1, "{}", exit.text());
    (bench, exit)
}

fn swaps_of(bench: &Bench, inst: &str) -> Vec<String> {
    bench
        .edits("changes.tsv")
        .into_iter()
        .filter(|fields| fields[0] == "swap" && fields[2] == inst)
        .map(|fields| fields[4].clone())
        .collect()
}

fn round_sessions(bench: &Bench) -> usize {
    bench
        .sessions()
        .iter()
        .filter(|(name, _)| name.starts_with("round_"))
        .count()
}

fn number(value: &Value, what: &str) -> f64 {
    value.as_f64().unwrap_or_else(|| panic!("{} is not a number: {}", what, value))
}

// The file's setup move of -35 ps raises dout's setup guard at func/slow to
// 35 ps, so its spending floor there is min(60, 20 + 35) = 55 ps and u3 has
// 5 ps to spend. The timer, like the estimate, puts u3 in L at 3 ps and in R
// at 7 ps, so u3 stops at L. With the common 10 ps guard, a floor of 30 ps,
// u3 takes R. A rise of 12 ps raises dout's setup guard at test/slow as
// well, and a move of 3 ps at func/fast stays below the common guard, so
// dout is raised in two scenes, which count as two endpoint and scene pairs.
#[test]
fn endpoint_noise_file_raises_one_endpoint_spending_floor() {
    let (plain, _) = run("guards_plain", "spec_endpoint_guards/raised", None);
    assert_eq!(swaps_of(&plain, "u3"), vec!["INVx2_ASAP7_75t_R"]);
    assert_eq!(plain.summary()["guards"]["endpoints_raised"], 0);

    let (bench, _) = run("guards_raised", "spec_endpoint_guards/raised", Some("raised_dout.tsv"));
    assert_eq!(swaps_of(&bench, "u3"), vec!["INVx2_ASAP7_75t_L"]);
    let declined = bench.declined();
    assert!(
        declined.iter().any(|row| row[0] == "u3"
            && row[1] == "swap INVx2_ASAP7_75t_R"
            && row[2] == "setup_floor"
            && row[3] == "func/slow"
            && row[4].contains("dout")),
        "u3's R option is not declined for dout: {:?}",
        declined.iter().filter(|row| row[0] == "u3").collect::<Vec<_>>()
    );

    // the common part stays, and dout was raised above it at func/slow and
    // at test/slow
    let guards = &bench.summary()["guards"];
    assert_eq!(number(&guards["setup"], "guards.setup"), 10.0);
    assert_eq!(number(&guards["hold"], "guards.hold"), 5.0);
    assert_eq!(guards["endpoints_raised"], 2, "{}", guards);
}

// ram0/D starts at +1 ps hold at test/fast. The file's hold move of +6 ps
// there, a rise, makes its own hold guard 6 ps, so the pad must bring it to
// 6 ps, and its hold spending floor is then 6 ps: u0's R option, which the
// timer puts at 4 ps, is declined at that floor.
#[test]
fn hold_pad_reaches_the_endpoint_own_hold_guard() {
    let (bench, _) = run("guards_pad", "spec_hold_pad", Some("pad_ram0.tsv"));
    let endpoints = bench.file("rounds/round_1/endpoints_eco_test_fast.tsv");
    let hold: f64 = endpoints
        .lines()
        .find(|line| line.starts_with("ram0/D\t"))
        .and_then(|line| line.split('\t').nth(2))
        .and_then(|value| value.parse().ok())
        .expect("ram0/D in the round's endpoints");
    assert!(hold >= 6.0 - 0.01, "ram0/D is at {} ps after the pad", hold);

    let declined = bench.declined();
    let row = declined
        .iter()
        .find(|row| row[0] == "u0" && row[1] == "swap INVx2_ASAP7_75t_R" && row[2] == "hold_floor")
        .unwrap_or_else(|| {
            panic!(
                "u0's R option is not declined at the hold floor: {:?}",
                declined.iter().filter(|row| row[0] == "u0").collect::<Vec<_>>()
            )
        });
    assert_eq!(row[3], "test/fast");
    assert!(row[4].contains("ram0/D") && row[4].contains("6.000"), "the floor named is not ram0/D's own 6 ps: {}", row[4]);
    assert_eq!(bench.summary()["guards"]["endpoints_raised"], 1);
}

// ============================================================================
// Noise measured by the run
// ============================================================================

// (scene, endpoint, setup_move, hold_move) of a noise_endpoints.tsv, where a
// move is after less before and may be negative
fn rows_of(path: &Path) -> Vec<(String, String, f64, f64)> {
    let text = read(path);
    let mut lines = text.lines();
    assert_eq!(lines.next(), Some(HEADER), "{} has another header", path.display());
    lines
        .map(|line| {
            let fields: Vec<&str> = line.split('\t').collect();
            assert_eq!(fields.len(), 4, "{}: short line {:?}", path.display(), line);
            let moved = |field: &str| -> f64 {
                field
                    .parse()
                    .unwrap_or_else(|_| panic!("{}: {} is not a number", path.display(), field))
            };
            (fields[0].to_string(), fields[1].to_string(), moved(fields[2]), moved(fields[3]))
        })
        .collect()
}

fn has_row(rows: &[(String, String, f64, f64)], scene: &str, pin: &str, setup: f64, hold: f64) -> bool {
    rows.iter().any(|(s, p, a, b)| {
        s == scene && p == pin && (a - setup).abs() < 1e-6 && (b - hold).abs() < 1e-6
    })
}

fn names(rows: &[(String, String, f64, f64)], scene: &str, pin: &str) -> bool {
    rows.iter().any(|(s, p, _, _)| s == scene && p == pin)
}

// The no-edit reroute of the run takes 3 ps of setup from dout2 at
// func/slow, 5.01 ps of hold from dout3 and exactly 0.01 ps from dout at
// test/fast, 1.5 ps of setup and 7.25 ps of hold from dout at test/slow,
// lifts ram0/D's setup by 4 ps at func/fast and its hold by 6.5 ps at
// test/fast. A move either way of more than 0.01 ps is listed, signed.
#[test]
fn run_writes_noise_endpoints_beside_noise_json() {
    let (bench, exit) = run("guards_noise_rows", "spec_endpoint_guards/noise_rows", None);
    assert_eq!(exit.code, 0, "{}", exit.text());
    assert!(bench.output.join("noise.json").is_file(), "noise.json is missing");
    let path = bench.output.join("noise_endpoints.tsv");
    assert!(path.is_file(), "the run folder holds no noise_endpoints.tsv");
    let rows = rows_of(&path);
    assert!(has_row(&rows, "func/slow", "dout2", -3.0, 0.0), "{:?}", rows);
    assert!(has_row(&rows, "test/fast", "dout3", 0.0, -5.01), "{:?}", rows);
    assert!(has_row(&rows, "test/slow", "dout", -1.5, -7.25), "{:?}", rows);
    assert!(has_row(&rows, "func/fast", "ram0/D", 4.0, 0.0), "a rise is not listed: {:?}", rows);
    assert!(has_row(&rows, "test/fast", "ram0/D", 0.0, 6.5), "a rise is not listed: {:?}", rows);
    assert!(!names(&rows, "test/fast", "dout"), "a move of exactly 0.01 ps is listed: {:?}", rows);
}

// Against the common 5 ps hold guard dout's 7.25 ps fall at test/slow
// passes by 2.25 ps and ram0/D's 6.5 ps rise at test/fast by 1.5 ps, and
// dout3's 5.01 ps fall at test/fast by exactly the tolerance, which does
// not count. ram0/D's 4 ps setup rise at func/fast is inside the 10 ps
// guard. The run passed, so it is not run again.
#[test]
fn summary_counts_the_endpoints_whose_noise_passed_their_guard() {
    let (bench, exit) = run("guards_below_noise", "spec_endpoint_guards/noise_rows", None);
    assert_eq!(exit.code, 0, "{}", exit.text());
    let summary = bench.summary();
    let below = &summary["guards"]["below_noise"];
    assert_eq!(below["endpoints"], 2, "guards.below_noise: {}", below);
    assert!((number(&below["worst"], "below_noise.worst") - 2.25).abs() < 1e-6, "guards.below_noise: {}", below);
    assert!(!bench.output.join("rerun").exists(), "a passing run was run again");
}

// ============================================================================
// Run again with raised guards
// ============================================================================

// In every case the final replay fails on dout2 and the run falls back.
// rerun_dout.tsv raises dout's setup guard at func/slow to 45 ps.
#[test]
fn loss_within_tolerance_of_the_own_guard_does_not_run_again() {
    let (bench, exit) = run("guards_rerun_within", "spec_endpoint_guards/rerun_within", Some("rerun_dout.tsv"));
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert!(!bench.output.join("rerun").exists(), "run again for dout's 45.01 ps against its 45 ps guard");
    assert_eq!(round_sessions(&bench), 1, "{:?}", bench.sessions());
    assert_eq!(bench.summary()["guards"]["below_noise"]["endpoints"], 0);
}

#[test]
fn loss_past_the_own_guard_runs_again_once() {
    let (bench, exit) = run("guards_rerun_past", "spec_endpoint_guards/rerun_past", Some("rerun_dout.tsv"));
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert!(bench.output.join("rerun").is_dir(), "not run again for dout's 45.02 ps against its 45 ps guard");
    assert_eq!(round_sessions(&bench), 2, "the rounds did not run exactly once more: {:?}", bench.sessions());
}

// The no-edit reroute lifts dout by 45.02 ps, a rise past its own 45 ps guard
// by more than the tolerance, which counts as a fall would.
#[test]
fn rise_past_the_own_guard_runs_again_once() {
    let (bench, exit) = run("guards_rerun_rise", "spec_endpoint_guards/rerun_rise", Some("rerun_dout.tsv"));
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert!(bench.output.join("rerun").is_dir(), "not run again for dout's 45.02 ps rise against its 45 ps guard");
    assert_eq!(round_sessions(&bench), 2, "the rounds did not run exactly once more: {:?}", bench.sessions());
}

// Without the file the same 45.01 ps passes the common 10 ps guard, so the
// rounds run again with the common guard raised to the largest loss.
#[test]
fn loss_past_the_common_guard_runs_again_without_an_endpoint_file() {
    let (bench, exit) = run("guards_rerun_common", "spec_endpoint_guards/rerun_within", None);
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert!(bench.output.join("rerun").is_dir(), "not run again for 45.01 ps against the 10 ps guard");
    assert_eq!(round_sessions(&bench), 2, "{:?}", bench.sessions());
    let setup = number(&bench.summary()["guards"]["setup"], "guards.setup");
    assert!((setup - 45.01).abs() < 1e-6, "guards.setup of the second rounds is {}", setup);
}

// dout3 loses 5.01 ps of hold against the common 5 ps guard: exactly the
// tolerance past it.
#[test]
fn hold_loss_at_the_tolerance_past_the_guard_does_not_run_again() {
    let (bench, exit) = run("guards_rerun_hold_edge", "spec_endpoint_guards/rerun_hold_edge", None);
    assert_eq!(exit.code, 1, "{}", exit.text());
    assert!(!bench.output.join("rerun").exists(), "run again for dout3's 5.01 ps against the 5 ps hold guard");
    assert_eq!(round_sessions(&bench), 1, "{:?}", bench.sessions());
}

// ============================================================================
// reclaim noise and replay --no-edits
// ============================================================================

// The bench's signal nets joining two or more pins are din, dout, dout2,
// dout3, n1, n2, n3, n4, n5 and n6. clk is a clock net, n3 and n4 have a
// macro pin, and n6 is protected by its name here.
const UNPROTECTED: [&str; 7] = ["din", "dout", "dout2", "dout3", "n1", "n2", "n5"];

fn no_edit_bench(name: &str) -> Bench {
    Bench::new(
        name,
        "spec_endpoint_guards/noise_command",
        1,
        "[guard]\nsetup = 10\nhold  = 5\n\n[protect]\nnets = [\"n6\"]\n",
    )
}

fn standin(bench: &Bench, args: &[&str]) -> Exit {
    let block = bench_block();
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

fn noise_command(name: &str) -> (Bench, PathBuf) {
    let bench = no_edit_bench(name);
    let out = bench.folder.join("measured");
    let exit = standin(&bench, &["noise", &bench.settings.to_string_lossy(), &out.to_string_lossy()]);
    assert_eq!(exit.code, 0, "{}", exit.text());
    (bench, out)
}

fn json(path: &Path) -> Value {
    serde_json::from_str(&read(path)).unwrap_or_else(|error| panic!("{}: {}", path.display(), error))
}

#[test]
fn noise_command_reroutes_every_unprotected_routed_net() {
    let (_, out) = noise_command("guards_noise_command");
    let noise = json(&out.join("noise.json"));
    assert_eq!(noise["format"], "reclaim-noise");

    let expected: BTreeSet<String> = UNPROTECTED.iter().map(|net| net.to_string()).collect();
    let rerouted: BTreeSet<String> = noise["nets"]
        .as_array()
        .expect("nets is a list")
        .iter()
        .map(|net| net.as_str().expect("net name").to_string())
        .collect();
    assert_eq!(rerouted, expected);
    assert_eq!(noise["net_count"], UNPROTECTED.len());

    // the change list holds one reroute line a net and nothing else
    let list = PathBuf::from(noise["changes"].as_str().expect("changes names the list"));
    let lines = common::edit_rows(&read(&list));
    assert!(lines.iter().all(|fields| fields[0] == "reroute"), "{:?}", lines);
    let nets: Vec<String> = lines.iter().map(|fields| fields[2].clone()).collect();
    assert_eq!(nets.len(), UNPROTECTED.len(), "{:?}", nets);
    assert_eq!(nets.into_iter().collect::<BTreeSet<String>>(), expected);
    changes::read(&list).unwrap_or_else(|failure| panic!("{} does not read: {}", list.display(), failure.message));
}

#[test]
fn noise_command_writes_each_endpoint_move() {
    let (_, out) = noise_command("guards_noise_rows_command");
    let rows = rows_of(&out.join("noise_endpoints.tsv"));
    assert!(has_row(&rows, "func/slow", "dout2", -3.0, 0.0), "{:?}", rows);
    assert!(has_row(&rows, "test/fast", "dout3", 0.0, -0.02), "{:?}", rows);
    assert!(has_row(&rows, "test/slow", "dout", -1.5, -2.25), "{:?}", rows);
    assert!(has_row(&rows, "func/fast", "ram0/D", 4.0, 0.0), "a rise is not listed: {:?}", rows);
    assert!(has_row(&rows, "func/fast", "dout3", 0.0, 0.02), "a rise is not listed: {:?}", rows);

    // the file reads back as the settings read it
    let noise = EndpointNoise::parse(&read(&out.join("noise_endpoints.tsv"))).expect("reads back");
    assert_eq!(noise.get("test/slow", "dout"), (1.5, 2.25));
}

// dout's hold falls by exactly 0.01 ps at test/fast and rises by exactly
// 0.01 ps at func/fast, neither more than the tolerance.
#[test]
fn noise_endpoints_leave_out_a_move_of_exactly_the_tolerance() {
    let (_, out) = noise_command("guards_noise_tolerance");
    let rows = rows_of(&out.join("noise_endpoints.tsv"));
    assert!(!names(&rows, "test/fast", "dout"), "a fall of exactly 0.01 ps is listed: {:?}", rows);
    assert!(!names(&rows, "func/fast", "dout"), "a rise of exactly 0.01 ps is listed: {:?}", rows);
}

#[test]
fn replay_without_edits_writes_noise_endpoints_beside_noise_json() {
    let bench = no_edit_bench("guards_replay_no_edits");
    let hash = changes::sha256_file(&bench.settings).expect("settings hashed");
    let list = bench.folder.join("list.tsv");
    write(
        &list,
        &format!(
            "reclaim-changes\t1\nstart\t-\nsettings\t{}\ndbu\t1000\nswap\t0\tu0\tINVx2_ASAP7_75t_SL\tINVx2_ASAP7_75t_R\nreroute\t0\tn5\n",
            hash
        ),
    );
    let out = bench.folder.join("replayed");
    let exit = standin(
        &bench,
        &["replay", "--no-edits", &bench.settings.to_string_lossy(), &list.to_string_lossy(), &out.to_string_lossy()],
    );
    assert_eq!(exit.code, 0, "{}", exit.text());
    assert!(out.join("noise.json").is_file(), "noise.json is missing");
    let rows = rows_of(&out.join("noise_endpoints.tsv"));
    assert!(has_row(&rows, "func/slow", "dout2", -3.0, 0.0), "{:?}", rows);
    assert!(has_row(&rows, "test/slow", "dout", -1.5, -2.25), "{:?}", rows);
}
