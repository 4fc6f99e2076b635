// ----------------------------------------------------------------------------
// spec_tree_size.rs : bound on the buffer-tree programme
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashSet;
use std::path::Path;
use std::time::{Duration, Instant};

use reclaim::buffers;
use reclaim::design;
use reclaim::estimate::{CornerData, Estimator, RouteModel};
use reclaim::graph::Graph;
use reclaim::model::{Corner, Scene, SceneTiming};
use reclaim::protect::{self, Patterns, Protection, RoleLimits};

use common::write;

const SINKS: usize = 2000;
const REPEATERS: usize = 40;
const BOUND: Duration = Duration::from_secs(10);

// An enable net: one driver, 40 repeaters on a 3,800 um trunk, 50 sinks each.
fn enable_tree(folder: &Path) {
    let mut instances = String::from("name\tmaster\tx\ty\torient\tstatus\tdont_touch\tclass\twidth\theight\n");
    let mut pins = String::from("inst\tpin\tnet\tdir\tclock\n");
    let mut nets = String::from("name\tsigtype\tdont_touch\tspecial\twire_dbu\tvias\thas_port\n");
    instances.push_str("drv\tINVx2_ASAP7_75t_SL\t1080\t1080\tR0\tPLACED\t0\tCORE\t216\t270\n");
    pins.push_str("-\ten\ten\tin\t0\ndrv\tA\ten\tin\t0\ndrv\tY\ttrunk\tout\t0\n");
    nets.push_str("en\tSIGNAL\t0\t0\t1000\t2\t1\n");
    nets.push_str(&format!("trunk\tSIGNAL\t0\t0\t{}\t{}\t0\n", 3_800_000, 2 * REPEATERS));
    for r in 0..REPEATERS {
        let x = 1080 + 95_000 * r as i64;
        instances.push_str(&format!("rep{}\tBUFx4_ASAP7_75t_SL\t{}\t2160\tR0\tPLACED\t0\tCORE\t378\t270\n", r, x));
        pins.push_str(&format!("rep{r}\tA\ttrunk\tin\t0\nrep{r}\tY\tbranch{r}\tout\t0\n"));
        nets.push_str(&format!("branch{}\tSIGNAL\t0\t0\t90000\t100\t0\n", r));
        for s in 0..SINKS / REPEATERS {
            let name = format!("sink{}_{}", r, s);
            let y = 2430 + 270 * s as i64;
            instances.push_str(&format!("{}\tINVx2_ASAP7_75t_SL\t{}\t{}\tR0\tPLACED\t0\tCORE\t216\t270\n", name, x, y));
            pins.push_str(&format!("{name}\tA\tbranch{r}\tin\t0\n{name}\tY\tq{r}_{s}\tout\t0\n"));
            nets.push_str(&format!("q{}_{}\tSIGNAL\t0\t0\t0\t0\t0\n", r, s));
        }
    }
    nets.push_str("VDD\tPOWER\t0\t1\t0\t0\t0\nVSS\tGROUND\t0\t1\t0\t0\t0\n");
    write(&folder.join("instances.tsv"), &instances);
    write(&folder.join("pins.tsv"), &pins);
    write(&folder.join("nets.tsv"), &nets);
    write(
        &folder.join("header.tsv"),
        "key\tvalue\ntop\tenable\ndbu\t1000\ndie\t0 0 4000000 20000\ncore\t1080 1080 3998920 18920\nsite_width\t54\nrow_height\t270\n",
    );
}

#[test]
fn tree_of_2000_sinks_is_split_and_solved_within_10_s() {
    panic!(
        "no buffer-tree programme to call: the crate has no public item that takes a repeater tree \
         (driver pin, repeaters, sinks and route) and returns its rebuilt group of insert_buffer, \
         remove_buffer and reroute lines, so the split at 64 sinks and 32 sites and the 10 s bound \
         on a 2,000-sink tree cannot be run"
    );
}

#[test]
fn repeater_step_on_a_2000_sink_tree_stays_within_10_s() {
    let folder = common::scratch("tree-size");
    enable_tree(&folder);
    let library = common::spec_library();
    let design = design::read_dump(&folder).unwrap_or_else(|failure| panic!("{}", failure.message));
    let started = Instant::now();
    let graph = Graph::build(&design, &library);
    let timing = common::timing_of(&design, &[], 40.0, 8.0);
    let start: Vec<(Scene, SceneTiming)> = common::scenes().into_iter().map(|scene| (scene, timing.clone())).collect();
    let views: Vec<&SceneTiming> = vec![&timing];
    let slow = CornerData::from_timing(&graph, Corner::Slow, &views);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &views);
    let routes = RouteModel::default();
    let estimator = Estimator::new(&library, &design, &graph, [&slow, &fast], [&routes, &routes]);
    let protection = Protection::find(&design, &library, &Patterns::default());
    let timings: Vec<(&Scene, &SceneTiming)> = start.iter().map(|(scene, timing)| (scene, timing)).collect();
    let roles = protect::roles(&design, &library, &graph, &protection, &timings, &RoleLimits::default());
    let removals = buffers::removals(&estimator, &protection, &roles, &HashSet::new());
    let spent = started.elapsed();
    assert!(spent < BOUND, "{:?} for {} removals", spent, removals.len());
    assert_eq!(design.instances.len(), 1 + REPEATERS + SINKS);
}
