// ----------------------------------------------------------------------------
// spec_resize_floor.rs : least leakage a resize must save
// ----------------------------------------------------------------------------

mod common;

use std::collections::{BTreeMap, BTreeSet, HashSet};

use reclaim::estimate::{CornerData, Estimator, RouteModel};
use reclaim::graph::Graph;
use reclaim::model::{Corner, Design, Library, SceneTiming};
use reclaim::options::{self, OptionKind};
use reclaim::protect::{Decline, Patterns, Protection};
use reclaim::settings;

use common::Small;

// Chain din, d0, r4, s4, v4, l0, dout on the spec Liberty. d0 and l0 are
// port buffers. TT leakage in nW:
//
//   master      R        L        SL
//   BUFx2    0.1396   1.3416   13.6151
//   BUFx4    0.2405   2.3478   23.8277
//
// r4 (BUFx4_R) has one option, a resize to BUFx2_R saving 0.1009 nW. s4
// (BUFx4_L) has a swap to BUFx4_R (2.1073) and resizes to BUFx2_L (1.0062)
// and BUFx2_R (2.2082). v4 (BUFx4_SL) has swaps to BUFx4_L (21.4799) and
// BUFx4_R (23.5872) and resizes to BUFx2_SL (10.2126), BUFx2_L (22.4861)
// and BUFx2_R (23.6881).
const CELLS: [&str; 3] = ["r4", "s4", "v4"];

struct Block {
    library: Library,
    design: Design,
    timing: SceneTiming,
}

fn block() -> Block {
    let library = common::spec_library();
    let design = common::dump("spec_resize_floor");
    let path: &[&str] = &[
        "din", "d0/A", "d0/Y", "r4/A", "r4/Y", "s4/A", "s4/Y", "v4/A", "v4/Y", "l0/A", "l0/Y", "dout",
    ];
    let timing = common::timing_of(&design, &[(path, "dout", 500.0, 50.0)], 30.0, 6.0);
    Block { library, design, timing }
}

// One offered option: target master, kind and leakage saved
type Offer = (String, OptionKind, f64);

struct Queue {
    offers: BTreeMap<String, Vec<Offer>>,
    declines: Vec<Decline>,
}

// Every option the queue offers each cell under `floor`. The queue holds one
// option a cell, so each one offered is declined in turn until none is left.
fn offered(block: &Block, floor: Option<f64>) -> Queue {
    let graph = Graph::build(&block.design, &block.library);
    let timings: Vec<&SceneTiming> = vec![&block.timing];
    let slow = CornerData::from_timing(&graph, Corner::Slow, &timings);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &timings);
    let routes = RouteModel::default();
    let estimator = Estimator::new(&block.library, &block.design, &graph, [&slow, &fast], [&routes, &routes]);
    let patterns = Patterns::default();
    let protection = Protection::find(&block.design, &block.library, &patterns);
    let build = |declined: &HashSet<(String, String)>, report: bool| match floor {
        Some(floor) => options::queue_above(&estimator, &protection, &patterns, declined, report, floor),
        None => options::queue(&estimator, &protection, &patterns, declined, report),
    };

    let (_, declines) = build(&HashSet::new(), true);
    let mut offers: BTreeMap<String, Vec<Offer>> = BTreeMap::new();
    let mut declined = HashSet::new();
    for _ in 0..32 {
        let (queue, _) = build(&declined, false);
        let fresh: Vec<_> = queue
            .iter()
            .filter(|option| CELLS.contains(&block.design.instances[option.inst].name.as_str()))
            .collect();
        if fresh.is_empty() {
            return Queue { offers, declines };
        }
        for option in fresh {
            let cell = block.design.instances[option.inst].name.clone();
            let target = block.library.masters[option.to].name.clone();
            assert!(
                declined.insert((cell.clone(), target.clone())),
                "{} to {} is offered again after it was declined",
                cell,
                target
            );
            offers.entry(cell).or_default().push((target, option.kind, option.saved));
        }
    }
    panic!("the queue did not run dry in 32 passes: {:?}", offers);
}

fn targets(queue: &Queue, cell: &str) -> BTreeSet<String> {
    queue
        .offers
        .get(cell)
        .map(|offers| offers.iter().map(|(target, ..)| target.clone()).collect())
        .unwrap_or_default()
}

fn set(names: &[&str]) -> BTreeSet<String> {
    names
        .iter()
        .map(|name| {
            let (size, vt) = name.split_once('_').unwrap();
            format!("{}_ASAP7_75t_{}", size, vt)
        })
        .collect()
}

fn reasons(queue: &Queue, cell: &str) -> Vec<&'static str> {
    queue
        .declines
        .iter()
        .filter(|decline| decline.object == cell)
        .map(|decline| decline.reason)
        .collect()
}

fn is_resize(kind: OptionKind) -> bool {
    matches!(kind, OptionKind::Downsize | OptionKind::DownsizeVt)
}

// ============================================================================
// Queue
// ============================================================================

#[test]
fn without_a_floor_every_resize_is_offered() {
    let block = block();
    for floor in [None, Some(0.0)] {
        let queue = offered(&block, floor);
        assert_eq!(targets(&queue, "r4"), set(&["BUFx2_R"]), "floor {:?}", floor);
        assert_eq!(targets(&queue, "s4"), set(&["BUFx4_R", "BUFx2_L", "BUFx2_R"]), "floor {:?}", floor);
        assert_eq!(
            targets(&queue, "v4"),
            set(&["BUFx4_L", "BUFx4_R", "BUFx2_SL", "BUFx2_L", "BUFx2_R"]),
            "floor {:?}",
            floor
        );
        assert!(reasons(&queue, "r4").is_empty(), "r4 declined: {:?}", reasons(&queue, "r4"));
    }
}

#[test]
fn resizes_saving_less_than_the_floor_are_not_offered() {
    let block = block();
    let queue = offered(&block, Some(15.0));
    assert_eq!(targets(&queue, "r4"), BTreeSet::new());
    assert_eq!(targets(&queue, "s4"), set(&["BUFx4_R"]));
    assert_eq!(targets(&queue, "v4"), set(&["BUFx4_L", "BUFx4_R", "BUFx2_L", "BUFx2_R"]));
    for (cell, offers) in &queue.offers {
        for (target, kind, saved) in offers {
            assert!(
                !is_resize(*kind) || *saved >= 15.0,
                "{} to {} saves {:.4} nW, under the floor",
                cell,
                target,
                saved
            );
        }
    }
}

#[test]
fn swaps_are_offered_whatever_the_floor() {
    let block = block();
    let queue = offered(&block, Some(100.0));
    assert_eq!(targets(&queue, "s4"), set(&["BUFx4_R"]));
    assert_eq!(targets(&queue, "v4"), set(&["BUFx4_L", "BUFx4_R"]));
    for cell in ["s4", "v4"] {
        assert!(
            !reasons(&queue, cell).contains(&"resize_floor"),
            "{} keeps a swap but is declined for the floor",
            cell
        );
    }
}

#[test]
fn cell_left_with_no_option_is_declined_resize_floor() {
    let block = block();
    let queue = offered(&block, Some(1.5));
    assert_eq!(targets(&queue, "r4"), BTreeSet::new());
    assert_eq!(targets(&queue, "s4"), set(&["BUFx4_R", "BUFx2_R"]));
    assert_eq!(reasons(&queue, "r4"), vec!["resize_floor"], "declines: {:?}", queue.declines);
}

// "Less than" the floor: a resize that saves the floor exactly stays.
#[test]
fn resize_saving_exactly_the_floor_is_offered() {
    let block = block();
    let open = offered(&block, Some(0.0));
    let saved = open.offers["r4"]
        .iter()
        .find(|(target, ..)| target == "BUFx2_ASAP7_75t_R")
        .map(|(_, _, saved)| *saved)
        .expect("r4 offered BUFx2_R");
    assert!((saved - 0.1009).abs() < 1e-6, "r4 to BUFx2_R saves {} nW", saved);
    let queue = offered(&block, Some(saved));
    assert_eq!(targets(&queue, "r4"), set(&["BUFx2_R"]));
    assert!(reasons(&queue, "r4").is_empty(), "{:?}", reasons(&queue, "r4"));
}

// ============================================================================
// Settings
// ============================================================================

#[test]
fn floor_defaults_to_zero_and_reads_in_nw() {
    let small = Small::new("resize-floor-default");
    let read = settings::read(&small.settings).unwrap_or_else(|failure| panic!("{}", failure.message));
    assert_eq!(read.resize_floor, 0.0);

    small.edit(|text| format!("{}\n[options]\nresize_floor = 2.5\n", text));
    let read = settings::read(&small.settings).unwrap_or_else(|failure| panic!("{}", failure.message));
    assert_eq!(read.resize_floor, 2.5);
}

#[test]
fn negative_floor_is_refused_with_its_key_and_line() {
    let mut problems = common::Problems::default();
    for command in ["check", "run"] {
        let small = Small::new(&format!("resize-floor-negative-{}", command));
        small.edit(|text| format!("{}\n[options]\nresize_floor = -0.5\n", text));
        let line = common::line_of(&small.text(), "resize_floor");
        let exit = common::reclaim(&[command, &small.arg()], &[], &[]);
        let message = format!("{}{}", exit.stdout, exit.stderr);
        problems.check(exit.code == 2, || format!("{}: {}", command, exit.text()));
        problems.check(message.contains("resize_floor"), || format!("{}: no key in\n{}", command, message));
        problems.check(common::names_line(&message, line), || {
            format!("{}: line {} not named in\n{}", command, line, message)
        });
        problems.check(!small.output.exists(), || format!("{}: output folder made", command));
    }
    problems.finish();
}
