// ----------------------------------------------------------------------------
// spec_option_rank.rs : one queue for Vt and size options
// ----------------------------------------------------------------------------

mod common;

use std::collections::{HashMap, HashSet};

use reclaim::batch::Tracker;
use reclaim::estimate::{CornerData, Estimator, RouteModel};
use reclaim::floors::{Floors, Guards};
use reclaim::graph::Graph;
use reclaim::liberty::{self, Options, Source};
use reclaim::model::{Corner, Design, Library, Scene, SceneTiming};
use reclaim::options::{self, CellOption};
use reclaim::protect::{Patterns, Protection};

const SLEW: f64 = 40.0;
const LOAD: f64 = 20.0;
const DRIVER_LOAD: f64 = 3.0;
const SPARE: f64 = 17.0;
const GUARD: f64 = 10.0;

struct Kit {
    slow: String,
    typical: HashMap<&'static str, String>,
}

fn kit() -> Kit {
    let slow = ["SLVT", "LVT", "RVT"]
        .iter()
        .map(|flavor| common::read_liberty_text(&common::asap7_file("INVBUF", flavor, "SS")))
        .collect::<Vec<_>>()
        .join("\n");
    let mut typical = HashMap::new();
    for (flavor, tag) in [("SLVT", "SL"), ("LVT", "L"), ("RVT", "R")] {
        typical.insert(tag, common::read_liberty_text(&common::asap7_file("INVBUF", flavor, "TT")));
    }
    Kit { slow, typical }
}

impl Kit {
    fn leakage(&self, cell: &str) -> f64 {
        let tag = cell.rsplit('_').next().unwrap();
        common::asap7_leakage(&self.typical[tag], cell)
    }

    fn delay(&self, cell: &str, slew: f64, load: f64) -> f64 {
        let rise = common::asap7_table(&self.slow, cell, "Y", "cell_rise");
        let fall = common::asap7_table(&self.slow, cell, "Y", "cell_fall");
        common::interpolate(&rise, slew, load).max(common::interpolate(&fall, slew, load))
    }

    fn delays(&self, cell: &str, slew: f64, load: f64) -> (f64, f64) {
        let rise = common::asap7_table(&self.slow, cell, "Y", "cell_rise");
        let fall = common::asap7_table(&self.slow, cell, "Y", "cell_fall");
        (common::interpolate(&rise, slew, load), common::interpolate(&fall, slew, load))
    }

    fn cap(&self, cell: &str) -> f64 {
        common::asap7_input_cap(&self.slow, cell, "A")
    }

    // Largest increase over the arcs at the present slew and load, plus the
    // driver's change from the new input capacitance.
    fn added(&self, from: &str, to: &str) -> f64 {
        let (rise_from, fall_from) = self.delays(from, SLEW, LOAD);
        let (rise_to, fall_to) = self.delays(to, SLEW, LOAD);
        let own = (rise_to - rise_from).max(fall_to - fall_from);
        let driver = "BUFx2_ASAP7_75t_R";
        let before = self.delay(driver, SLEW, DRIVER_LOAD);
        let after = self.delay(driver, SLEW, DRIVER_LOAD - self.cap(from) + self.cap(to));
        own + (after - before)
    }
}

fn asap7_library() -> Library {
    let mut sources = Vec::new();
    for flavor in ["SLVT", "LVT", "RVT"] {
        for (tag, corner) in [("SS", Corner::Slow), ("FF", Corner::Fast), ("TT", Corner::Typical)] {
            sources.push(Source {
                path: common::asap7_file("INVBUF", flavor, tag),
                corner: Some(corner),
                from_pattern: false,
            });
        }
    }
    let (library, _) = liberty::load(&sources, &Options::default())
        .unwrap_or_else(|failure| panic!("ASAP7 Liberty does not load: {}", failure.message));
    library
}

fn start_timing(design: &Design) -> Vec<(Scene, SceneTiming)> {
    let dout: &[&str] = &["din", "d0/A", "d0/Y", "u1/A", "u1/Y", "l0/A", "l0/Y", "dout"];
    let dout2: &[&str] = &["din2", "k1/A", "k1/Y", "dout2"];
    common::scenes()
        .into_iter()
        .map(|scene| {
            let mut timing = common::timing_of(
                design,
                &[(dout, "dout", SPARE + GUARD, 50.0), (dout2, "dout2", 0.0, 50.0)],
                SLEW,
                5.0,
            );
            timing.pins.get_mut("u1/Y").unwrap().cap = Some(LOAD);
            timing.pins.get_mut("d0/Y").unwrap().cap = Some(DRIVER_LOAD);
            (scene, timing)
        })
        .collect()
}

struct Setup {
    library: Library,
    design: Design,
    start: Vec<(Scene, SceneTiming)>,
}

fn setup() -> Setup {
    let library = asap7_library();
    let design = common::dump("rank");
    let start = start_timing(&design);
    Setup { library, design, start }
}

fn queue_for(setup: &Setup, dont_use: &[&str]) -> Vec<(String, f64, f64, f64)> {
    let graph = Graph::build(&setup.design, &setup.library);
    let slow: Vec<&SceneTiming> = setup.start.iter().filter(|(s, _)| s.corner == "slow").map(|(_, t)| t).collect();
    let fast: Vec<&SceneTiming> = setup.start.iter().filter(|(s, _)| s.corner == "fast").map(|(_, t)| t).collect();
    let slow = CornerData::from_timing(&graph, Corner::Slow, &slow);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &fast);
    let routes = RouteModel::default();
    let estimator = Estimator::new(&setup.library, &setup.design, &graph, [&slow, &fast], [&routes, &routes]);
    let patterns = Patterns {
        dont_use: dont_use.iter().map(|pattern| pattern.to_string()).collect(),
        ..Patterns::default()
    };
    let protection = Protection::find(&setup.design, &setup.library, &patterns);
    let (queue, _) = options::queue(&estimator, &protection, &patterns, &HashSet::new(), false);
    let u1 = setup.design.inst("u1").unwrap();
    queue
        .iter()
        .filter(|option: &&CellOption| option.inst == u1)
        .map(|option| {
            (
                setup.library.masters[option.to].name.clone(),
                option.saved,
                option.delay,
                option.score,
            )
        })
        .collect()
}

fn position(options: &[(String, f64, f64, f64)], master: &str) -> Option<usize> {
    options.iter().position(|(name, ..)| name == master)
}

// ============================================================================
// Figures of the review case
// ============================================================================

#[test]
fn kit_leakage_matches_the_review_figures() {
    let kit = kit();
    let x4_sl = kit.leakage("BUFx4_ASAP7_75t_SL");
    let x4_l = kit.leakage("BUFx4_ASAP7_75t_L");
    let x2_sl = kit.leakage("BUFx2_ASAP7_75t_SL");
    assert!(((x4_sl - x4_l) - 21.5).abs() < 0.05, "BUFx4_L saves {:.2} nW", x4_sl - x4_l);
    assert!(((x4_sl - x2_sl) - 10.2).abs() < 0.05, "BUFx2_SL saves {:.2} nW", x4_sl - x2_sl);

    let library = asap7_library();
    for (cell, file) in [("BUFx4_ASAP7_75t_SL", x4_sl), ("BUFx4_ASAP7_75t_L", x4_l), ("BUFx2_ASAP7_75t_SL", x2_sl)] {
        let read = library.master(cell).unwrap_or_else(|| panic!("{} not loaded", cell)).leakage();
        assert!((read - file).abs() < 1e-6, "{}: {} nW read, {} nW in the file", cell, read, file);
    }
}

#[test]
fn both_options_fit_the_spare_slack_and_l_scores_higher() {
    let kit = kit();
    let to_l = kit.added("BUFx4_ASAP7_75t_SL", "BUFx4_ASAP7_75t_L");
    let to_x2 = kit.added("BUFx4_ASAP7_75t_SL", "BUFx2_ASAP7_75t_SL");
    let to_r = kit.added("BUFx4_ASAP7_75t_SL", "BUFx4_ASAP7_75t_R");
    assert!(to_l > 0.0 && to_l < SPARE, "BUFx4_L adds {:.2} ps", to_l);
    assert!(to_x2 > 0.0 && to_x2 < SPARE, "BUFx2_SL adds {:.2} ps", to_x2);
    assert!(to_r > SPARE, "BUFx4_R adds {:.2} ps", to_r);
    let saved_l = kit.leakage("BUFx4_ASAP7_75t_SL") - kit.leakage("BUFx4_ASAP7_75t_L");
    let saved_x2 = kit.leakage("BUFx4_ASAP7_75t_SL") - kit.leakage("BUFx2_ASAP7_75t_SL");
    assert!(saved_l / to_l > saved_x2 / to_x2);
}

// ============================================================================
// The queue
// ============================================================================

#[test]
fn queue_keeps_bufx4_l_ahead_of_bufx2_sl() {
    let setup = setup();
    let options = queue_for(&setup, &["BUFx3_*"]);
    let l = position(&options, "BUFx4_ASAP7_75t_L")
        .unwrap_or_else(|| panic!("BUFx4_L is not offered for u1: {:?}", options));
    if let Some(x2) = position(&options, "BUFx2_ASAP7_75t_SL") {
        assert!(l < x2, "BUFx2_SL ranks ahead of BUFx4_L: {:?}", options);
    }
    assert_eq!(l, 0, "BUFx4_L is not u1's first option: {:?}", options);
}

#[test]
fn queue_figures_follow_the_ranking_rule() {
    let setup = setup();
    let kit = kit();
    let options = queue_for(&setup, &["BUFx3_*"]);
    let l = position(&options, "BUFx4_ASAP7_75t_L").expect("BUFx4_L offered");
    let (_, saved, delay, score) = options[l].clone();
    let expected_saved = kit.leakage("BUFx4_ASAP7_75t_SL") - kit.leakage("BUFx4_ASAP7_75t_L");
    let expected_delay = kit.added("BUFx4_ASAP7_75t_SL", "BUFx4_ASAP7_75t_L");
    assert!((saved - expected_saved).abs() < 0.05, "saved {:.3} nW, expected {:.3}", saved, expected_saved);
    assert!((delay - expected_delay).abs() < 1.0, "delay {:.2} ps, expected {:.2}", delay, expected_delay);
    assert!((score - saved / delay).abs() < 1e-6 * score.abs().max(1.0), "score {} is not saved over delay", score);
}

#[test]
fn option_adding_no_delay_ranks_first() {
    let setup = setup();
    let kit = kit();
    let added = kit.added("BUFx4_ASAP7_75t_SL", "BUFx3_ASAP7_75t_SL");
    assert!(added <= 0.0, "BUFx3_SL adds {:.2} ps", added);
    assert!(kit.leakage("BUFx3_ASAP7_75t_SL") < kit.leakage("BUFx4_ASAP7_75t_SL"));
    let options = queue_for(&setup, &[]);
    assert_eq!(
        position(&options, "BUFx3_ASAP7_75t_SL"),
        Some(0),
        "the option with no delay does not rank first: {:?}",
        options
    );
}

#[test]
fn one_option_per_cell_in_the_queue() {
    let setup = setup();
    let options = queue_for(&setup, &[]);
    assert_eq!(options.len(), 1, "u1 holds {} places in the queue: {:?}", options.len(), options);
}

#[test]
fn dont_use_masters_are_never_offered() {
    let setup = setup();
    let options = queue_for(&setup, &["BUFx3_*", "*_L"]);
    assert!(
        options.iter().all(|(name, ..)| !name.starts_with("BUFx3_") && !name.ends_with("_L")),
        "{:?}",
        options
    );
}

// ============================================================================
// Spare slack
// ============================================================================

#[test]
fn tracker_takes_bufx4_l_and_refuses_bufx4_r() {
    let setup = setup();
    let graph = Graph::build(&setup.design, &setup.library);
    let slow: Vec<&SceneTiming> = setup.start.iter().filter(|(s, _)| s.corner == "slow").map(|(_, t)| t).collect();
    let fast: Vec<&SceneTiming> = setup.start.iter().filter(|(s, _)| s.corner == "fast").map(|(_, t)| t).collect();
    let slow = CornerData::from_timing(&graph, Corner::Slow, &slow);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &fast);
    let routes = RouteModel::default();
    let estimator = Estimator::new(&setup.library, &setup.design, &graph, [&slow, &fast], [&routes, &routes]);
    let u1 = setup.design.inst("u1").unwrap();
    let floors = Floors::new(&setup.start, 1.0e6, Guards { setup: GUARD, hold: 5.0 });

    let effect_l = estimator
        .master_change(u1, setup.library.index("BUFx4_ASAP7_75t_L").unwrap())
        .expect("BUFx4_L effect");
    let effect_r = estimator
        .master_change(u1, setup.library.index("BUFx4_ASAP7_75t_R").unwrap())
        .expect("BUFx4_R effect");

    let timings: Vec<&SceneTiming> = setup.start.iter().map(|(_, t)| t).collect();
    let mut tracker = Tracker::new(&graph, &floors, timings.clone(), 1.0e6);
    let refusal = tracker.try_add(&effect_r).expect_err("BUFx4_R passes the spending floor");
    assert_eq!(refusal.reason, "setup_floor", "{:?}", refusal);

    let mut tracker = Tracker::new(&graph, &floors, timings, 1.0e6);
    tracker.try_add(&effect_l).unwrap_or_else(|refusal| panic!("BUFx4_L refused: {:?}", refusal));
    let again = tracker.try_add(&effect_l);
    assert!(again.is_err(), "the same 17 ps were spent twice");
}
