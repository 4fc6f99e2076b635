// ----------------------------------------------------------------------------
// spec_floors.rs : bar and spending floors, ceilings and guards
// ----------------------------------------------------------------------------

mod common;

use reclaim::batch::Tracker;
use reclaim::estimate::{Check, Delta, Effect, Electric};
use reclaim::floors::{self, EndFloor, Floors, Guards, Level, Noise};
use reclaim::graph::Graph;
use reclaim::model::{Scene, SceneTiming};

use common::{endpoint, read, Small};

const GUARDS: Guards = Guards { setup: 10.0, hold: 5.0 };

fn scene(mode: &str, corner: &str) -> Scene {
    Scene {
        mode: mode.to_string(),
        corner: corner.to_string(),
    }
}

fn timing(endpoints: &[(&str, Option<f64>, Option<f64>)]) -> SceneTiming {
    SceneTiming {
        endpoints: endpoints
            .iter()
            .map(|(pin, setup, hold)| endpoint(pin, *setup, *hold))
            .collect(),
        ..SceneTiming::default()
    }
}

fn floor<'f>(floors: &'f Floors, scene: usize, pin: &str) -> &'f EndFloor {
    floors.scenes[scene]
        .endpoints
        .get(pin)
        .unwrap_or_else(|| panic!("no floor for {}", pin))
}

fn close(found: Option<f64>, expected: f64, what: &str) {
    let value = found.unwrap_or_else(|| panic!("{} has no floor", what));
    assert!((value - expected).abs() < 1e-9, "{} is {}, expected {}", what, value, expected);
}

// ============================================================================
// Endpoint floors
// ============================================================================

#[test]
fn setup_floors_with_positive_wns() {
    let start = vec![(
        scene("func", "slow"),
        timing(&[("e1", Some(30.0), None), ("e2", Some(50.0), None), ("e3", None, None)]),
    )];
    let floors = Floors::new(&start, 100.0, GUARDS);
    close(floor(&floors, 0, "e1").setup_bar, 30.0, "e1 bar");
    close(floor(&floors, 0, "e1").setup_spend, 30.0, "e1 spend");
    close(floor(&floors, 0, "e2").setup_bar, 30.0, "e2 bar");
    close(floor(&floors, 0, "e2").setup_spend, 40.0, "e2 spend");
    let unconstrained = floors.scenes[0].endpoints.get("e3").copied().unwrap_or_default();
    assert!(unconstrained.setup_bar.is_none() && unconstrained.setup_spend.is_none());
}

#[test]
fn setup_floors_with_negative_wns() {
    let start = vec![(
        scene("func", "slow"),
        timing(&[("e1", Some(-8.0), None), ("e2", Some(4.0), None), ("e3", Some(40.0), None)]),
    )];
    let floors = Floors::new(&start, 100.0, GUARDS);
    close(floor(&floors, 0, "e1").setup_bar, -8.0, "e1 bar");
    close(floor(&floors, 0, "e1").setup_spend, -8.0, "e1 spend");
    close(floor(&floors, 0, "e2").setup_bar, 0.0, "e2 bar");
    close(floor(&floors, 0, "e2").setup_spend, 4.0, "e2 spend");
    close(floor(&floors, 0, "e3").setup_bar, 0.0, "e3 bar");
    close(floor(&floors, 0, "e3").setup_spend, 10.0, "e3 spend");
}

#[test]
fn hold_floors() {
    let start = vec![(
        scene("test", "fast"),
        timing(&[("h1", None, Some(3.0)), ("h2", None, Some(-2.0)), ("h3", None, Some(20.0))]),
    )];
    let floors = Floors::new(&start, 100.0, GUARDS);
    close(floor(&floors, 0, "h1").hold_bar, 0.0, "h1 bar");
    close(floor(&floors, 0, "h1").hold_spend, 3.0, "h1 spend");
    close(floor(&floors, 0, "h2").hold_bar, -2.0, "h2 bar");
    close(floor(&floors, 0, "h2").hold_spend, -2.0, "h2 spend");
    close(floor(&floors, 0, "h3").hold_bar, 0.0, "h3 bar");
    close(floor(&floors, 0, "h3").hold_spend, 5.0, "h3 spend");
}

#[test]
fn each_scene_keeps_its_own_wns() {
    let start = vec![
        (scene("func", "slow"), timing(&[("e", Some(12.0), Some(9.0)), ("f", Some(40.0), Some(9.0))])),
        (scene("test", "slow"), timing(&[("e", Some(-3.0), Some(9.0)), ("f", Some(40.0), Some(9.0))])),
    ];
    let floors = Floors::new(&start, 100.0, GUARDS);
    close(floor(&floors, 0, "f").setup_bar, 12.0, "func f bar");
    close(floor(&floors, 0, "f").setup_spend, 22.0, "func f spend");
    close(floor(&floors, 1, "f").setup_bar, 0.0, "test f bar");
    close(floor(&floors, 1, "f").setup_spend, 10.0, "test f spend");
    close(floor(&floors, 1, "e").setup_bar, -3.0, "test e bar");
}

#[test]
fn misses_at_bar_and_spending_level() {
    let start = vec![(
        scene("func", "fast"),
        timing(&[("e1", Some(30.0), Some(3.0)), ("e2", Some(50.0), Some(20.0))]),
    )];
    let floors = Floors::new(&start, 100.0, GUARDS);
    let after = timing(&[("e1", Some(30.0), Some(-0.5)), ("e2", Some(35.0), Some(4.0))]);

    let spend = floors.endpoint_misses(0, &after, Level::Spend);
    let bar = floors.endpoint_misses(0, &after, Level::Bar);
    let keys = |misses: &[floors::Miss]| {
        let mut keys: Vec<(String, bool)> = misses.iter().map(|miss| (miss.pin.clone(), miss.hold)).collect();
        keys.sort();
        keys
    };
    assert_eq!(
        keys(&spend),
        vec![("e1".to_string(), true), ("e2".to_string(), false), ("e2".to_string(), true)]
    );
    assert_eq!(keys(&bar), vec![("e1".to_string(), true)]);
}

// ============================================================================
// Guards
// ============================================================================

#[test]
fn guards_are_raised_to_measured_noise_only() {
    assert_eq!(floors::guards(10.0, 5.0, None), Guards { setup: 10.0, hold: 5.0 });
    let noise = |setup: f64, hold: f64| Noise {
        setup,
        hold,
        ..Noise::default()
    };
    assert_eq!(floors::guards(10.0, 5.0, Some(&noise(12.5, 3.0))), Guards { setup: 12.5, hold: 5.0 });
    assert_eq!(floors::guards(10.0, 5.0, Some(&noise(4.0, 7.5))), Guards { setup: 10.0, hold: 7.5 });
}

#[test]
fn guard_noise_file_raises_both_guards() {
    let small = Small::new("floors-noise");
    let noise = common::case("noise/noise.json");
    small.edit(|text| format!("{}\n[guard]\nsetup = 6\nhold = 2\nnoise = \"{}\"\n", text, noise.display()));
    let settings = reclaim::settings::read(&small.settings).unwrap_or_else(|failure| panic!("{}", failure.message));
    assert_eq!(settings.guard_noise.as_deref(), Some(noise.as_path()));
    let measured = Noise::from_json(&read(&noise)).unwrap_or_else(|message| panic!("noise.json refused: {}", message));
    assert!((measured.setup - 7.2).abs() < 1e-9 && (measured.hold - 2.6).abs() < 1e-9, "{:?}", measured);
    let guards = floors::guards(settings.guard_setup, settings.guard_hold, Some(&measured));
    assert_eq!(guards, Guards { setup: 7.2, hold: 2.6 });
    let exit = small.check();
    assert_eq!(exit.code, 0, "{}", exit.text());
}

#[test]
fn guard_noise_file_that_does_not_read_is_refused() {
    let small = Small::new("floors-noise-bad");
    let bad = small.folder.join("noise.json");
    common::write(&bad, "{\"format\": \"reclaim-summary\", \"version\": 1}\n");
    small.edit(|text| format!("{}\n[guard]\nnoise = \"{}\"\n", text, bad.display()));
    let exit = small.check();
    assert_eq!(exit.code, 2, "{}", exit.text());
    assert!(exit.stderr.contains("noise.json"), "{}", exit.text());
    assert!(!small.output.exists());
}

// ============================================================================
// Tracker on the edits block
// ============================================================================

struct Block {
    graph: Graph,
    start: Vec<(Scene, SceneTiming)>,
}

const DOUT: &[&str] = &[
    "din", "drv/A", "drv/Y", "B1/A", "B1/Y", "B2/A", "B2/Y", "g1/A", "g1/Y", "s1/A", "s1/Y", "k1/A", "k1/Y",
    "out/A", "out/Y", "dout",
];
const DOUT2: &[&str] = &[
    "din", "drv/A", "drv/Y", "B1/A", "B1/Y", "B2/A", "B2/Y", "g1/A", "g1/Y", "s2/A", "s2/Y", "g2/A", "g2/Y",
    "dout2",
];

fn block(edit: impl Fn(&mut SceneTiming)) -> Block {
    let library = common::spec_library();
    let design = common::dump("edits");
    let graph = Graph::build(&design, &library);
    let start = common::scenes()
        .into_iter()
        .map(|scene| {
            let mut timing = common::timing_of(&design, &[(DOUT, "dout", 27.0, 8.0), (DOUT2, "dout2", 0.0, 40.0)], 30.0, 5.0);
            edit(&mut timing);
            (scene, timing)
        })
        .collect();
    Block { graph, start }
}

impl Block {
    fn pin(&self, name: &str) -> usize {
        self.graph.pin(name).unwrap_or_else(|| panic!("no graph pin {}", name))
    }

    fn floors(&self) -> Floors {
        Floors::new(&self.start, 10.0, GUARDS)
    }

    fn delay(&self, pin: &str, late: f64, early: f64) -> Effect {
        let delta = Delta { pin: self.pin(pin), late, early };
        Effect {
            deltas: [vec![delta], vec![delta]],
            ..Effect::default()
        }
    }

    fn electric(&self, pin: &str, check: Check, value: f64) -> Effect {
        let electric = Electric { pin: self.pin(pin), check, value, limit: None, joined: false };
        Effect {
            electric: [vec![electric], vec![electric]],
            ..Effect::default()
        }
    }
}

fn tracker<'b>(block: &'b Block, floors: &'b Floors, area: f64) -> Tracker<'b> {
    let timings: Vec<&SceneTiming> = block.start.iter().map(|(_, timing)| timing).collect();
    Tracker::new(&block.graph, floors, timings, area)
}

#[test]
fn setup_headroom_is_slack_above_the_spending_floor() {
    let block = block(|_| {});
    let floors = block.floors();
    tracker(&block, &floors, 10.0)
        .try_add(&block.delay("k1/Y", 16.0, 16.0))
        .unwrap_or_else(|refusal| panic!("16 ps of 17 refused: {:?}", refusal));
    let refusal = tracker(&block, &floors, 10.0)
        .try_add(&block.delay("k1/Y", 18.0, 18.0))
        .expect_err("18 ps of 17 accepted");
    assert_eq!(refusal.reason, "setup_floor", "{:?}", refusal);
}

#[test]
fn two_edits_on_one_path_do_not_spend_the_same_slack() {
    let block = block(|_| {});
    let floors = block.floors();
    let mut tracker = tracker(&block, &floors, 10.0);
    tracker.try_add(&block.delay("k1/A", 10.0, 10.0)).expect("first 10 ps");
    let refusal = tracker.try_add(&block.delay("out/Y", 10.0, 10.0)).expect_err("second 10 ps accepted");
    assert_eq!(refusal.reason, "setup_floor");
}

#[test]
fn pin_shared_with_a_critical_endpoint_has_no_headroom() {
    let block = block(|_| {});
    let floors = block.floors();
    let refusal = tracker(&block, &floors, 10.0)
        .try_add(&block.delay("B1/Y", 1.0, 1.0))
        .expect_err("1 ps taken from a path at its floor");
    assert_eq!(refusal.reason, "setup_floor");
}

#[test]
fn hold_headroom_is_slack_above_the_hold_spending_floor() {
    let block = block(|_| {});
    let floors = block.floors();
    tracker(&block, &floors, 10.0)
        .try_add(&block.delay("k1/Y", 0.0, -2.0))
        .unwrap_or_else(|refusal| panic!("2 ps of 3 refused: {:?}", refusal));
    let refusal = tracker(&block, &floors, 10.0)
        .try_add(&block.delay("k1/Y", 0.0, -4.0))
        .expect_err("4 ps of 3 accepted");
    assert_eq!(refusal.reason, "hold_floor", "{:?}", refusal);
}

#[test]
fn area_never_passes_the_start() {
    let block = block(|_| {});
    let floors = block.floors();
    let grow = Effect { area: 0.5, ..Effect::default() };
    let shrink = Effect { area: -0.5, ..Effect::default() };
    let refusal = tracker(&block, &floors, 10.0).try_add(&grow).expect_err("area grew past the start");
    assert_eq!(refusal.reason, "area");
    let mut running = tracker(&block, &floors, 10.0);
    running.try_add(&shrink).expect("shrink");
    running.try_add(&Effect { area: 0.4, ..Effect::default() }).expect("growth within what was freed");
}

// ============================================================================
// Electrical ceilings
// ============================================================================

fn electric_block() -> Block {
    block(|timing| {
        let mut set = |pin: &str, slew: f64, cap: Option<f64>, fanout: Option<(u32, u32)>| {
            let entry = timing.pins.get_mut(pin).unwrap();
            entry.slew = Some(slew);
            entry.max_slew = Some(320.0);
            entry.cap = cap;
            entry.max_cap = cap.map(|_| 46.08);
            entry.fanout = fanout.map(|(value, _)| value);
            entry.max_fanout = fanout.map(|(_, limit)| limit);
        };
        set("k1/Y", 100.0, Some(10.0), Some((3, 16)));
        set("out/A", 400.0, None, None);
        set("g1/Y", 60.0, Some(50.0), Some((18, 16)));
    })
}

#[test]
fn spending_ceilings_keep_a_margin_below_the_limit() {
    let block = electric_block();
    let floors = block.floors();
    let cases = [
        ("k1/Y", Check::Slew, 300.0, true),
        ("k1/Y", Check::Slew, 310.0, false),
        ("out/A", Check::Slew, 390.0, true),
        ("out/A", Check::Slew, 410.0, false),
        ("k1/Y", Check::Cap, 43.0, true),
        ("k1/Y", Check::Cap, 44.5, false),
        ("g1/Y", Check::Cap, 49.0, true),
        ("g1/Y", Check::Cap, 51.0, false),
        ("k1/Y", Check::Fanout, 16.0, true),
        ("k1/Y", Check::Fanout, 17.0, false),
        ("g1/Y", Check::Fanout, 18.0, true),
        ("g1/Y", Check::Fanout, 19.0, false),
    ];
    let reason = |check: Check| match check {
        Check::Slew => "slew",
        Check::Cap => "cap",
        Check::Fanout => "fanout",
    };
    let mut problems = common::Problems::default();
    for (pin, check, value, fits) in cases {
        let outcome = tracker(&block, &floors, 10.0).try_add(&block.electric(pin, check, value));
        match (&outcome, fits) {
            (Ok(()), true) => {}
            (Err(refusal), false) => problems.check(refusal.reason == reason(check), || {
                format!("{} {:?} {}: refused as {}", pin, check, value, refusal.reason)
            }),
            _ => problems.check(false, || format!("{} {:?} {}: {:?}", pin, check, value, outcome)),
        }
    }
    problems.finish();
}

// One scene's wide reroute noise, with every other figure small
const WIDE_NOISE: &str = r#"{
  "format": "reclaim-noise",
  "version": 1,
  "setup": 7.2,
  "hold": 2.6,
  "nets": ["n1", "n3"],
  "scenes": {
    "func/slow": {"setup": 7.2, "hold": 0.4, "slew_noise": 30.0, "cap_noise": 3.0},
    "func/fast": {"setup": 2.2, "hold": 2.6, "slew_noise": 1.5, "cap_noise": 0.3},
    "test/slow": {"setup": 6.8, "hold": 0.3, "slew_noise": 4.0, "cap_noise": 0.3},
    "test/fast": {"setup": 1.9, "hold": 2.1, "slew_noise": 1.2, "cap_noise": 0.2}
  }
}
"#;

type Case = (Level, &'static str, Check, f64, bool);

fn check_ceilings(block: &Block, floors: &Floors, cases: &[Case]) {
    let mut problems = common::Problems::default();
    for &(level, pin, check, value, fits) in cases {
        let mut timing = block.start[0].1.clone();
        let entry = timing.pins.get_mut(pin).unwrap();
        match check {
            Check::Slew => entry.slew = Some(value),
            Check::Cap => entry.cap = Some(value),
            Check::Fanout => entry.fanout = Some(value as u32),
        }
        let misses: Vec<(String, Check)> = floors
            .electric_misses_at(0, &timing, level)
            .iter()
            .map(|miss| (miss.pin.clone(), miss.check))
            .collect();
        let expected = if fits { vec![] } else { vec![(pin.to_string(), check)] };
        problems.check(misses == expected, || {
            format!("{:?} {} {:?} {}: misses {:?}, expected {:?}", level, pin, check, value, misses, expected)
        });
    }
    problems.finish();
}

#[test]
fn bar_ceilings_allow_the_limit_or_a_drift_by_the_margin() {
    let block = electric_block();
    let floors = block.floors();

    // margins of 16 ps on 320 ps and 2.304 fF on 46.08 fF
    check_ceilings(
        &block,
        &floors,
        &[
            (Level::Bar, "k1/Y", Check::Slew, 319.0, true),
            (Level::Bar, "k1/Y", Check::Slew, 321.0, false),
            (Level::Bar, "k1/Y", Check::Cap, 46.0, true),
            (Level::Bar, "k1/Y", Check::Cap, 46.2, false),
            (Level::Bar, "k1/Y", Check::Fanout, 16.0, true),
            (Level::Bar, "k1/Y", Check::Fanout, 17.0, false),
            (Level::Bar, "out/A", Check::Slew, 399.0, true),
            (Level::Bar, "out/A", Check::Slew, 401.0, true),
            (Level::Bar, "out/A", Check::Slew, 415.0, true),
            (Level::Bar, "out/A", Check::Slew, 415.9, true),
            (Level::Bar, "out/A", Check::Slew, 416.5, false),
            (Level::Bar, "out/A", Check::Slew, 430.0, false),
            (Level::Bar, "g1/Y", Check::Cap, 50.5, true),
            (Level::Bar, "g1/Y", Check::Cap, 52.2, true),
            (Level::Bar, "g1/Y", Check::Cap, 52.4, false),
            (Level::Bar, "g1/Y", Check::Fanout, 18.0, true),
            (Level::Bar, "g1/Y", Check::Fanout, 19.0, false),
            (Level::Spend, "out/A", Check::Slew, 400.0, true),
            (Level::Spend, "out/A", Check::Slew, 401.0, false),
            (Level::Spend, "g1/Y", Check::Cap, 50.5, false),
        ],
    );
}

#[test]
fn reroute_noise_widens_the_bar_margin_only_where_larger() {
    let block = electric_block();

    // noise below 5% of the limit leaves the margin as it is
    let mut floors = block.floors();
    let small = Noise::from_json(&read(&common::case("noise/noise.json")))
        .unwrap_or_else(|message| panic!("noise.json refused: {}", message));
    floors.take_noise(&small);
    check_ceilings(
        &block,
        &floors,
        &[
            (Level::Bar, "out/A", Check::Slew, 415.9, true),
            (Level::Bar, "out/A", Check::Slew, 416.5, false),
            (Level::Bar, "g1/Y", Check::Cap, 52.2, true),
            (Level::Bar, "g1/Y", Check::Cap, 52.4, false),
        ],
    );

    // 30 ps and 3 fF measured, so a violating pin may reach 430 ps and 53 fF
    let mut floors = block.floors();
    let wide = Noise::from_json(WIDE_NOISE).unwrap_or_else(|message| panic!("noise refused: {}", message));
    floors.take_noise(&wide);
    check_ceilings(
        &block,
        &floors,
        &[
            (Level::Bar, "out/A", Check::Slew, 416.5, true),
            (Level::Bar, "out/A", Check::Slew, 429.5, true),
            (Level::Bar, "out/A", Check::Slew, 430.5, false),
            (Level::Bar, "g1/Y", Check::Cap, 52.9, true),
            (Level::Bar, "g1/Y", Check::Cap, 53.1, false),
            (Level::Bar, "k1/Y", Check::Slew, 321.0, false),
            (Level::Bar, "k1/Y", Check::Cap, 46.2, false),
            (Level::Bar, "g1/Y", Check::Fanout, 19.0, false),
        ],
    );
}
