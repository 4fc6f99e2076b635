// ----------------------------------------------------------------------------
// spec_backoff.rs : back-off chosen by the kind of miss
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashMap;

use reclaim::backoff::{self, Context, LineInfo, Plan, RouteIssues};
use reclaim::changes::{self, ChangeList, Header};
use reclaim::design::NO_NET;
use reclaim::estimate::{CornerData, Estimator, RouteModel};
use reclaim::floors::{Floors, Guards};
use reclaim::graph::Graph;
use reclaim::model::{Corner, Design, Edit, EditLine, Library, Scene, SceneTiming};
use reclaim::protect::Patterns;

// din, pb, n1, u1, n2, h1 (hold cell), n3, u2, n4, ob, dout
const PATH: &[&str] = &[
    "din", "pb/A", "pb/Y", "u1/A", "u1/Y", "h1/A", "h1/Y", "u2/A", "u2/Y", "ob/A", "ob/Y", "dout",
];

struct Block {
    library: Library,
    start: Design,
    timing: Vec<(Scene, SceneTiming)>,
}

fn block() -> Block {
    let start = common::dump("spec_backoff");
    let mut library = common::spec_library();
    let widths: HashMap<String, i64> = start
        .instances
        .iter()
        .map(|instance| (instance.master.clone(), instance.width))
        .collect();
    library.restrict_footprints(&widths);
    let timing = scene_timings(&start, 30.0, 8.0);
    Block {
        library,
        start,
        timing,
    }
}

// dout is the only endpoint; its hold is checked in test mode alone.
fn scene_timings(design: &Design, setup: f64, hold: f64) -> Vec<(Scene, SceneTiming)> {
    let live: Vec<&str> = PATH
        .iter()
        .copied()
        .filter(|pin| design.find_pin(pin).is_some())
        .collect();
    common::scenes()
        .into_iter()
        .map(|scene| {
            let mut timing = common::timing_of(design, &[(&live, "dout", setup, hold)], 20.0, 4.0);
            if scene.mode == "func" {
                for name in &live {
                    timing.pins.get_mut(*name).unwrap().hold_slack = None;
                }
                timing.endpoints[0].hold_slack = None;
            }
            (scene, timing)
        })
        .collect()
}

fn scene_index(timing: &[(Scene, SceneTiming)], name: &str) -> usize {
    timing
        .iter()
        .position(|(scene, _)| scene.name() == name)
        .unwrap_or_else(|| panic!("no scene {}", name))
}

fn header() -> Header {
    Header {
        start: "-".into(),
        settings: "-".into(),
        dbu: 1000,
    }
}

fn remove_h1() -> EditLine {
    EditLine {
        group: 0,
        edit: Edit::RemoveBuffer {
            inst: "h1".into(),
            master: "BUFx2_ASAP7_75t_SL".into(),
            kept_net: "n2".into(),
            removed_net: "n3".into(),
        },
    }
}

fn swap_u1() -> EditLine {
    EditLine {
        group: 0,
        edit: Edit::Swap {
            inst: "u1".into(),
            old: "INVx2_ASAP7_75t_SL".into(),
            new: "INVx2_ASAP7_75t_L".into(),
        },
    }
}

fn resize_u2() -> EditLine {
    EditLine {
        group: 0,
        edit: Edit::Resize {
            inst: "u2".into(),
            old: "BUFx4_ASAP7_75t_SL".into(),
            new: "BUFx2_ASAP7_75t_R".into(),
            x: 8640,
            y: 1080,
            orient: "R0".into(),
        },
    }
}

// What the estimate says of each line, taken on the start as the recovery
// steps take it.
fn infos(block: &Block, lines: &[EditLine]) -> Vec<LineInfo> {
    let graph = Graph::build(&block.start, &block.library);
    let pick = |corner: &str| -> Vec<&SceneTiming> {
        block
            .timing
            .iter()
            .filter(|(scene, _)| scene.corner == corner)
            .map(|(_, timing)| timing)
            .collect()
    };
    let slow = CornerData::from_timing(&graph, Corner::Slow, &pick("slow"));
    let fast = CornerData::from_timing(&graph, Corner::Fast, &pick("fast"));
    let routes = RouteModel::default();
    let est = Estimator::new(&block.library, &block.start, &graph, [&slow, &fast], [&routes, &routes]);
    let inst = |name: &str| block.start.inst(name).unwrap();
    let master = |name: &str| block.library.index(name).unwrap();
    lines
        .iter()
        .map(|line| match &line.edit {
            Edit::RemoveBuffer { inst: name, .. } => {
                let effect = est.removal(&[inst(name)]).expect("removal estimate");
                let place = &block.start.instances[inst(name)];
                LineInfo::from_effect(&effect, &est, Some((place.x, place.y)))
            }
            Edit::Swap { inst: name, new, .. } => {
                let effect = est.master_change(inst(name), master(new)).expect("swap estimate");
                LineInfo::from_effect(&effect, &est, None)
            }
            Edit::Resize { inst: name, new, x, y, .. } => {
                let mut effect = est.master_change(inst(name), master(new)).expect("resize estimate");
                effect.nets = est.structural(inst(name));
                LineInfo::from_effect(&effect, &est, Some((*x, *y)))
            }
            _ => unreachable!("no such line in these cases"),
        })
        .collect()
}

// The plan of back-off for a list whose reroute gave `after`.
fn plan_for(block: &Block, list: &ChangeList, info: &[LineInfo], after: &[SceneTiming]) -> Plan {
    let design = changes::dry_replay(&block.start, &block.library, list)
        .unwrap_or_else(|failure| panic!("{}", failure.message));
    let graph = Graph::build(&design, &block.library);
    let floors = Floors::new(&block.timing, 10.0, Guards { setup: 10.0, hold: 5.0 });
    let patterns = Patterns::default();
    let issues = RouteIssues::default();
    let context = Context {
        lib: &block.library,
        design: &design,
        graph: &graph,
        floors: &floors,
        patterns: &patterns,
        issues: &issues,
        est: None,
        margin: 3.0,
        radius: 2000,
        accepted: &[],
    };
    backoff::plan(&context, list, info, after)
}

// Timing after the reroute on the design that the list leaves.
fn after_list(block: &Block, list: &ChangeList, setup: f64, hold: f64) -> Vec<(Scene, SceneTiming)> {
    let design = changes::dry_replay(&block.start, &block.library, list).unwrap();
    scene_timings(&design, setup, hold)
}

fn reverted(plan: &Plan, list: &ChangeList) -> Vec<(String, &'static str, String)> {
    plan.revert
        .iter()
        .map(|(k, decline)| (backoff::line_object(&list.lines[*k]), decline.reason, decline.scene.clone()))
        .collect()
}

// ============================================================================
// Hold
// ============================================================================

// The hold cell and the swap go in one batch; after the reroute the
// endpoint, timed for hold in test mode only, falls from 8 ps to -2 ps at
// the fast corner. The removal made its path faster, so it goes back.
#[test]
fn test_mode_hold_miss_restores_the_hold_cell() {
    let block = block();
    let list = ChangeList::new(header(), vec![remove_h1(), swap_u1()]);
    let info = infos(&block, &list.lines);
    let mut after = after_list(&block, &list, 30.0, 8.0);
    let test_fast = scene_index(&after, "test/fast");
    let (_, timing) = &mut after[test_fast];
    for pin in timing.pins.values_mut() {
        if pin.hold_slack.is_some() {
            pin.hold_slack = Some(-2.0);
        }
    }
    timing.endpoints[0].hold_slack = Some(-2.0);
    let after: Vec<SceneTiming> = after.into_iter().map(|(_, timing)| timing).collect();

    let plan = plan_for(&block, &list, &info, &after);
    assert_eq!(
        reverted(&plan, &list),
        vec![("h1".to_string(), "backoff_hold", "test/fast".to_string())],
        "the removal of h1 must go back, and only it"
    );
    assert!(plan.inserts.is_empty(), "an edit was to blame, so no delay buffer: {:?}", plan.inserts);

    // the rebuilt list keeps the swap and replays with h1 in place
    let revised = backoff::revise(&block.start, &block.library, &list, &info, &plan);
    assert_eq!(revised.list.lines, vec![swap_u1()]);
    let design = changes::dry_replay(&block.start, &block.library, &revised.list)
        .unwrap_or_else(|failure| panic!("{}", failure.message));
    let h1 = design.inst("h1").expect("h1 is back");
    assert_eq!(design.instances[h1].master, "BUFx2_ASAP7_75t_SL");
    let net = |pin: &str| {
        let p = design.find_pin(pin).unwrap_or_else(|| panic!("no pin {}", pin));
        assert_ne!(design.pin_net[p], NO_NET);
        design.nets[design.pin_net[p]].name.clone()
    };
    assert_eq!((net("h1/A"), net("h1/Y"), net("u2/A")), ("n2".into(), "n3".into(), "n3".into()));
}

// ============================================================================
// Setup
// ============================================================================

// A swap and a downsize to a higher Vt both add delay on the endpoint's
// path, the downsize more. The miss of 1 ps is covered by the swap alone, which goes first.
#[test]
fn setup_miss_reverts_the_swap_first() {
    let block = block();
    let list = ChangeList::new(header(), vec![remove_h1(), swap_u1(), resize_u2()]);
    let info = infos(&block, &list.lines);
    assert!(
        info[2].late[0] > info[1].late[0] && info[1].late[0] >= 1.0,
        "the case needs a downsize estimated later than the swap, and a swap of at least 1 ps: swap {:.3}, resize {:.3}",
        info[1].late[0],
        info[2].late[0]
    );

    // setup falls by 1 ps at func/slow only
    let mut after = after_list(&block, &list, 30.0, 8.0);
    let func_slow = scene_index(&after, "func/slow");
    let (_, timing) = &mut after[func_slow];
    for pin in timing.pins.values_mut() {
        if pin.setup_slack == Some(30.0) {
            pin.setup_slack = Some(29.0);
        }
    }
    timing.endpoints[0].setup_slack = Some(29.0);
    let after: Vec<SceneTiming> = after.into_iter().map(|(_, timing)| timing).collect();

    let plan = plan_for(&block, &list, &info, &after);
    assert_eq!(
        reverted(&plan, &list),
        vec![("u1".to_string(), "backoff_setup", "func/slow".to_string())],
        "only the Vt swap goes back"
    );
    let revised = backoff::revise(&block.start, &block.library, &list, &info, &plan);
    assert_eq!(revised.list.lines, vec![remove_h1(), resize_u2()]);
    changes::dry_replay(&block.start, &block.library, &revised.list)
        .unwrap_or_else(|failure| panic!("{}", failure.message));
}

// ============================================================================
// Electrical
// ============================================================================

// With h1 gone, n2 drives u2/A over both wires, and its slew passes the
// 320 ps limit. The removal is the structural edit on n2, and the swap of
// its driver is not structural.
#[test]
fn slew_miss_reverts_the_structural_edit_on_its_net() {
    let block = block();
    let list = ChangeList::new(header(), vec![remove_h1(), swap_u1()]);
    let info = infos(&block, &list.lines);
    let mut after = after_list(&block, &list, 30.0, 8.0);
    let func_slow = scene_index(&after, "func/slow");
    after[func_slow].1.pins.get_mut("u2/A").unwrap().slew = Some(340.0);
    let after: Vec<SceneTiming> = after.into_iter().map(|(_, timing)| timing).collect();

    let plan = plan_for(&block, &list, &info, &after);
    assert_eq!(
        reverted(&plan, &list),
        vec![("h1".to_string(), "backoff_electric", "func/slow".to_string())]
    );
    let revised = backoff::revise(&block.start, &block.library, &list, &info, &plan);
    assert_eq!(revised.list.lines, vec![swap_u1()]);
}
