// ----------------------------------------------------------------------------
// spec_tree_size.rs : bound on the buffer-tree programme
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashSet;
use std::path::Path;
use std::time::{Duration, Instant};

use reclaim::buffers;
use reclaim::changes::{self, ChangeList, Header};
use reclaim::design;
use reclaim::estimate::{CornerData, Estimator, Rc, RouteModel};
use reclaim::graph::Graph;
use reclaim::liberty::{self, Options, Source};
use reclaim::model::{CellKind, Corner, Design, Library, PinDir, PinTiming, Scene, SceneTiming};
use reclaim::protect::{self, Patterns, Protection, Role, RoleLimits};
use reclaim::tree::{self, Headroom, TreeContext, TreeSettings};

use common::write;

const SINKS: usize = 2000;
const REPEATERS: usize = 40;
const BOUND: Duration = Duration::from_secs(10);

// Repeaters every 50 um along the trunk from 25 um, branches of 2 x 23 um:
// 3,815 um of route
const TAP_PITCH: i64 = 50_000;
const FIRST_TAP: i64 = 25_000;
const SINK_PITCH: i64 = 920;

// M4 of the platform's layer table, slow and fast, kOhm and fF per um
const WIRE_RES: [f64; 2] = [0.0203, 0.0183];
const WIRE_CAP: [f64; 2] = [0.189, 0.170];

// An enable net: one driver and 40 repeaters in a row along the trunk.
// Each repeater drives the next, 25 sinks up its branch and a second
// repeater halfway up, which drives 25 more.
fn enable_tree(folder: &Path) {
    let half = SINKS / REPEATERS / 2;
    let branch = SINK_PITCH * (half as i64 + 1);
    let mut instances = String::from("name\tmaster\tx\ty\torient\tstatus\tdont_touch\tclass\twidth\theight\n");
    let mut pins = String::from("inst\tpin\tnet\tdir\tclock\n");
    let mut nets = String::from("name\tsigtype\tdont_touch\tspecial\twire_dbu\tvias\thas_port\n");
    instances.push_str("drv\tINVx2_ASAP7_75t_SL\t1080\t2160\tR0\tPLACED\t0\tCORE\t216\t270\n");
    pins.push_str("-\ten\ten\tin\t0\ndrv\tA\ten\tin\t0\ndrv\tY\ttrunk\tout\t0\n");
    nets.push_str("en\tSIGNAL\t0\t0\t1000\t2\t1\n");
    nets.push_str(&format!("trunk\tSIGNAL\t0\t0\t{}\t2\t0\n", FIRST_TAP));
    for r in 0..REPEATERS {
        let x = 1080 + FIRST_TAP + TAP_PITCH * r as i64;
        let middle = 2430 + SINK_PITCH * half as i64;
        let input = if r == 0 { "trunk".to_string() } else { format!("branch{}", r - 1) };
        let onward = if r + 1 < REPEATERS { TAP_PITCH } else { 0 };
        instances.push_str(&format!("rep{}\tBUFx4_ASAP7_75t_SL\t{}\t2160\tR0\tPLACED\t0\tCORE\t378\t270\n", r, x));
        instances.push_str(&format!("sub{}\tBUFx2_ASAP7_75t_SL\t{}\t{}\tR0\tPLACED\t0\tCORE\t270\t270\n", r, x, middle));
        pins.push_str(&format!("rep{r}\tA\t{input}\tin\t0\nrep{r}\tY\tbranch{r}\tout\t0\n"));
        pins.push_str(&format!("sub{r}\tA\tbranch{r}\tin\t0\nsub{r}\tY\tupper{r}\tout\t0\n"));
        nets.push_str(&format!("branch{}\tSIGNAL\t0\t0\t{}\t{}\t0\n", r, branch + onward, 2 * half + 4));
        nets.push_str(&format!("upper{}\tSIGNAL\t0\t0\t{}\t{}\t0\n", r, branch - SINK_PITCH, 2 * half));
        for s in 0..2 * half {
            let name = format!("sink{}_{}", r, s);
            let (y, net) = if s < half {
                (2430 + SINK_PITCH * s as i64, format!("branch{}", r))
            } else {
                (2430 + SINK_PITCH * (s as i64 + 1), format!("upper{}", r))
            };
            instances.push_str(&format!("{}\tINVx2_ASAP7_75t_SL\t{}\t{}\tR0\tPLACED\t0\tCORE\t216\t270\n", name, x, y));
            pins.push_str(&format!("{name}\tA\t{net}\tin\t0\n{name}\tY\tq{r}_{s}\tout\t0\n"));
            nets.push_str(&format!("q{}_{}\tSIGNAL\t0\t0\t0\t0\t0\n", r, s));
        }
    }
    nets.push_str("VDD\tPOWER\t0\t1\t0\t0\t0\nVSS\tGROUND\t0\t1\t0\t0\t0\n");
    write(&folder.join("instances.tsv"), &instances);
    write(&folder.join("pins.tsv"), &pins);
    write(&folder.join("nets.tsv"), &nets);
    write(
        &folder.join("header.tsv"),
        "key\tvalue\ntop\tenable\ndbu\t1000\ndie\t0 0 2200000 60000\ncore\t1080 1080 2198920 58920\nsite_width\t54\nrow_height\t270\n",
    );
}

// Parasitics of one net as chains of sections from its driver pin, one
// chain for each list of loads, each load tapped at its distance (um).
fn chains(root: &str, arms: &[Vec<(String, f64)>], corner: usize) -> Rc {
    let mut rc = Rc {
        cap: vec![0.0],
        res: Vec::new(),
        pins: vec![(root.to_string(), 0)],
    };
    for arm in arms {
        let mut at = 0.0;
        let mut from = 0;
        for (pin, distance) in arm {
            let span = distance - at;
            let node = rc.cap.len();
            rc.cap.push(WIRE_CAP[corner] * span);
            rc.res.push((from, node, WIRE_RES[corner] * span));
            rc.pins.push((pin.clone(), node));
            at = *distance;
            from = node;
        }
    }
    rc
}

// Extracted parasitics of the trunk and of each branch.
fn enable_routes() -> [RouteModel; 2] {
    let half = SINKS / REPEATERS / 2;
    let um = |dbu: i64| dbu as f64 / 1000.0;
    let mut routes = [RouteModel::default(), RouteModel::default()];
    for (corner, route) in routes.iter_mut().enumerate() {
        let first = vec![("rep0/A".to_string(), um(FIRST_TAP))];
        route.nets.insert("trunk".to_string(), chains("drv/Y", &[first], corner));
        for r in 0..REPEATERS {
            let mut up: Vec<(String, f64)> = (0..half)
                .map(|s| (format!("sink{}_{}/A", r, s), um(SINK_PITCH * (s as i64 + 1))))
                .collect();
            up.push((format!("sub{}/A", r), um(SINK_PITCH * (half as i64 + 1))));
            let mut arms = vec![up];
            if r + 1 < REPEATERS {
                arms.push(vec![(format!("rep{}/A", r + 1), um(TAP_PITCH))]);
            }
            route.nets.insert(format!("branch{}", r), chains(&format!("rep{}/Y", r), &arms, corner));
            let upper: Vec<(String, f64)> = (half..2 * half)
                .map(|s| (format!("sink{}_{}/A", r, s), um(SINK_PITCH * (s as i64 + 1 - half as i64))))
                .collect();
            route.nets.insert(format!("upper{}", r), chains(&format!("sub{}/Y", r), &[upper], corner));
        }
    }
    routes
}

// Sinks reached from the driver through buffers.
fn reached(design: &Design, library: &Library) -> usize {
    let mut count = 0;
    let mut stack = vec![design.find_pin("drv/Y").unwrap()];
    while let Some(output) = stack.pop() {
        let net = design.net_of(output).expect("driver pin on a net");
        for load in design.loads(net) {
            let inst = design.pins[load].inst.expect("load on a cell");
            let master = library.master(&design.instances[inst].master).expect("known master");
            if master.kind == CellKind::Buffer {
                stack.push(design.pin_of(inst, "Y").expect("buffer output"));
            } else {
                count += 1;
            }
        }
    }
    count
}

fn asap7_library() -> Library {
    let mut sources = Vec::new();
    for name in ["SLVT", "LVT", "RVT"] {
        for (tag, corner) in [("SS", Corner::Slow), ("FF", Corner::Fast), ("TT", Corner::Typical)] {
            sources.push(Source {
                path: common::asap7_file("INVBUF", name, tag),
                corner: Some(corner),
                from_pattern: false,
            });
        }
    }
    let (library, _) = liberty::load(&sources, &Options::default())
        .unwrap_or_else(|failure| panic!("ASAP7 Liberty does not load: {}", failure.message));
    library
}

// Timer view of the start: loads from the parasitics, one slew everywhere
// and the Liberty limits.
fn start_timing(design: &Design, library: &Library, routes: &RouteModel) -> SceneTiming {
    let pin_of = |master: &str, pin: &str| {
        library
            .master(master)
            .and_then(|found| found.view(Corner::Slow))
            .and_then(|view| view.pin(pin).cloned())
            .unwrap_or_else(|| panic!("no pin {}/{} in the Liberty", master, pin))
    };
    let mut timing = SceneTiming::default();
    for index in 0..design.pins.len() {
        let reference = &design.pins[index];
        let name = design.pin_name(index);
        let Some(inst) = reference.inst else {
            continue;
        };
        let master = &design.instances[inst].master;
        let output = reference.dir == PinDir::Output;
        let load = if output {
            let net = design.net_of(index).unwrap();
            let wire: f64 = routes.nets.get(&design.nets[net].name).map(|rc| rc.wire_cap()).unwrap_or(0.0);
            let pins: f64 = design.loads(net).iter().map(|&load| {
                let other = &design.instances[design.pins[load].inst.unwrap()].master;
                pin_of(other, &design.pins[load].pin).cap
            }).sum();
            Some(wire + pins)
        } else {
            None
        };
        timing.pins.insert(
            name,
            PinTiming {
                setup_slack: Some(60.0),
                hold_slack: Some(30.0),
                arrival_max: Some(100.0),
                arrival_min: Some(80.0),
                slew: Some(40.0),
                cap: load,
                max_slew: Some(320.0),
                max_cap: if output { pin_of(master, &reference.pin).max_cap } else { None },
                fanout: if output { Some(design.loads(design.net_of(index).unwrap()).len() as u32) } else { None },
                max_fanout: None,
            },
        );
    }
    timing
}

#[test]
fn tree_of_2000_sinks_is_split_and_solved_within_10_s() {
    let folder = common::scratch("tree-size-api");
    enable_tree(&folder);
    let library = asap7_library();
    let design = design::read_dump(&folder).unwrap_or_else(|failure| panic!("{}", failure.message));
    let routes = enable_routes();
    let slow_timing = start_timing(&design, &library, &routes[0]);
    let fast_timing = start_timing(&design, &library, &routes[1]);
    let patterns = Patterns {
        dont_use: vec!["*x1p*_ASAP7*".to_string(), "*xp*_ASAP7*".to_string()],
        ..Patterns::default()
    };
    let roles: Vec<Role> = design
        .instances
        .iter()
        .map(|instance| if instance.name.starts_with("rep") { Role::Repeater } else { Role::Logic })
        .collect();
    let headroom: Vec<Headroom> = (0..design.pins.len())
        .map(|_| Headroom { setup: 40.0, hold: 10.0 })
        .collect();

    let started = Instant::now();
    let graph = Graph::build(&design, &library);
    let slow = CornerData::from_timing(&graph, Corner::Slow, &[&slow_timing]);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &[&fast_timing]);
    let estimator = Estimator::new(&library, &design, &graph, [&slow, &fast], [&routes[0], &routes[1]]);
    let protection = Protection::find(&design, &library, &patterns);
    let views = [&slow_timing, &fast_timing];
    let ctx = TreeContext {
        estimator: &estimator,
        protection: &protection,
        roles: &roles,
        patterns: &patterns,
        headroom: &headroom,
        timings: &views,
        settings: TreeSettings {
            threads: 1,
            ..TreeSettings::default()
        },
        drivers: None,
    };
    let result = tree::rebuild_trees(&ctx, 1);
    let spent = started.elapsed();

    let stats = &result.stats;
    let summary = format!(
        "{:?} for {} trees in {} pieces, {} solved, {} rebuilt, {} lines; declines {:?}",
        spent,
        stats.trees,
        stats.subtrees,
        stats.subtrees_solved,
        result.trees.len(),
        result.edits.len(),
        result.declines.iter().map(|decline| format!("{}: {}", decline.reason, decline.detail)).collect::<Vec<_>>()
    );
    eprintln!("{}", summary);
    assert!(spent < BOUND, "over the bound: {}", summary);
    assert_eq!(stats.trees, 1, "{}", summary);
    assert!(stats.subtrees >= SINKS.div_ceil(64), "not split into pieces of 64 sinks: {}", summary);
    assert!(!result.trees.is_empty(), "no piece rebuilt, so nothing replays: {}", summary);

    // groups counted up from 1, and the edits are every group's lines in turn
    let mut groups = HashSet::new();
    let mut lines = Vec::new();
    for rebuilt in &result.trees {
        assert!(rebuilt.group >= 1 && groups.insert(rebuilt.group), "group {} repeats", rebuilt.group);
        assert!(rebuilt.lines.iter().all(|line| line.group == rebuilt.group), "a line leaves group {}", rebuilt.group);
        lines.extend(rebuilt.lines.iter().cloned());
    }
    assert_eq!(lines, result.edits);

    let header = Header {
        start: "-".to_string(),
        settings: "-".to_string(),
        dbu: design.dbu,
    };
    let list = ChangeList::new(header, result.edits.clone());
    let after = changes::dry_replay(&design, &library, &list)
        .unwrap_or_else(|failure| panic!("the rebuilt trees do not replay: {}\n{}", failure.message, summary));
    assert_eq!(reached(&design, &library), SINKS);
    assert_eq!(reached(&after, &library), SINKS, "the rebuilt tree lost sinks");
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
    assert_eq!(design.instances.len(), 1 + 2 * REPEATERS + SINKS);
}
