// ----------------------------------------------------------------------------
// spec_fanout_merge.rs : fanout of a driver whose loads a removal merges
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashSet;
use std::path::{Path, PathBuf};
use std::process::Command;

use reclaim::batch::{self, Candidate, Timer, Touched, Tracker};
use reclaim::changes;
use reclaim::estimate::{self, CornerData, Estimator, Rc, RouteModel, FAST, SLOW};
use reclaim::floors::{self, Floors};
use reclaim::flow_api::{self, Start};
use reclaim::graph::Graph;
use reclaim::model::{CellKind, Corner, Design, Edit, EditLine, PinDir, Scene, SceneTiming};
use reclaim::pool::{self, slug, Pool};
use reclaim::settings::{self, Settings};
use reclaim::spef;
use reclaim::summary;
use reclaim::timing;

use common::{read, scratch, write, Problems};

// ============================================================================
// Fanout limits as the worker reads them
// ============================================================================

// Rows of report_fanout_checks as OpenROAD 26Q2 prints them on the reduced
// image pipeline. OpenSTA leaves a report field blank where its value is
// exactly -1, so a pin one load past its limit has no slack in the row.
const FANOUT_REPORT: &str = "max fanout

Pin                                   Limit Fanout  Slack
---------------------------------------------------------
place705/Y                               35     36        (VIOLATED)
place697/Y                               35     35      0 (MET)
place720/Y                               35     37     -2 (VIOLATED)
place722/Y                               35     14     21 (MET)

";

// Pin and limit of each row that worker::limit_rows reads from a report,
// with the scripts that the tool gives its workers
fn limit_rows(name: &str, report: &str) -> Vec<(String, String)> {
    let folder = scratch(name);
    let text = folder.join("report.txt");
    let script = folder.join("rows.tcl");
    write(&text, report);
    write(
        &script,
        &format!(
            "set ::reclaim_library 1\n\
             source {{{worker}}}\n\
             set channel [open {{{text}}} r]\n\
             set report [read $channel]\n\
             close $channel\n\
             dict for {{pin limit}} [worker::limit_rows $report] {{\n  puts \"$pin\\t$limit\"\n}}\n",
            worker = pool::scripts_dir().join("worker.tcl").display(),
            text = text.display(),
        ),
    );
    let output = Command::new("tclsh")
        .arg(&script)
        .output()
        .unwrap_or_else(|error| panic!("tclsh does not start: {}", error));
    assert!(
        output.status.success(),
        "tclsh failed on {}: {}",
        script.display(),
        String::from_utf8_lossy(&output.stderr)
    );
    String::from_utf8_lossy(&output.stdout)
        .lines()
        .filter_map(|line| line.split_once('\t'))
        .map(|(pin, limit)| (pin.to_string(), limit.to_string()))
        .collect()
}

#[test]
fn fanout_limit_is_read_for_a_pin_one_load_past_it() {
    let rows = limit_rows("fanout-rows", FANOUT_REPORT);
    let mut problems = Problems::default();
    for pin in ["place705/Y", "place697/Y", "place720/Y", "place722/Y"] {
        let found = rows.iter().find(|(name, _)| name == pin).map(|(_, limit)| limit.as_str());
        problems.check(found == Some("35"), || {
            format!("{} reads as limit {:?}, expected 35; rows {:?}", pin, found, rows)
        });
    }
    problems.finish();
}

// ============================================================================
// A removal on the routed gcd fixture
// ============================================================================

// Parasitics of the start as the tool reads them
fn routes(path: &Path, design: &Design) -> RouteModel {
    let parsed = spef::read(path).unwrap_or_else(|failure| panic!("{}", failure.message));
    let pin_of = |name: &str| -> Option<String> {
        if design.find_pin(name).is_some() {
            return Some(name.to_string());
        }
        let plain = estimate::spef_unescape(name);
        design.find_pin(&plain).map(|_| plain)
    };
    let mut model = RouteModel::default();
    for net in parsed.nets {
        let name = if design.net(&net.name).is_some() {
            net.name.clone()
        } else {
            estimate::spef_unescape(&net.name)
        };
        if design.net(&name).is_some() {
            model.nets.insert(name, estimate::from_spef(&net, &pin_of));
        }
    }
    model
}

fn open(folder: &Path, sdc: &Path) -> (Settings, Start, Pool) {
    common::gcd_settings(folder, None, Some(sdc), &folder.join("unused"));
    let settings = settings::read(&folder.join("settings.toml")).unwrap_or_else(|failure| panic!("{}", failure.message));
    let (start, pool) =
        flow_api::open_start(&settings, &folder.join("work")).unwrap_or_else(|failure| panic!("{}", failure.message));
    (settings, start, pool)
}

// A buffer whose removal joins its two nets, with the load count of the
// joined net as the worker counts it (instance inputs and output ports)
struct Merge {
    buffer: String,
    master: String,
    kept_net: String,
    removed_net: String,
    driver: String,
    merged: u32,
}

// The signal buffer of most merged loads whose nets carry no port and no
// clock
fn widest_merge(start: &Start) -> Merge {
    let design = &start.design;
    let library = &start.library;
    let mut best: Option<Merge> = None;
    for inst in design.live_instances() {
        let master = &design.instances[inst].master;
        let Some(&m) = library.by_name.get(master) else {
            continue;
        };
        if library.masters[m].kind != CellKind::Buffer {
            continue;
        }
        let pins = &design.inst_pins[inst];
        let input = pins.iter().copied().find(|&p| design.pins[p].dir == PinDir::Input);
        let output = pins.iter().copied().find(|&p| design.pins[p].dir == PinDir::Output);
        let (Some(input), Some(output)) = (input, output) else {
            continue;
        };
        let (Some(kept), Some(removed)) = (design.net_of(input), design.net_of(output)) else {
            continue;
        };
        let plain = |net: usize| {
            let n = &design.nets[net];
            n.sigtype == "SIGNAL" && !n.has_port && !n.dont_touch && n.pins.iter().all(|&p| !design.pins[p].clock)
        };
        if !plain(kept) || !plain(removed) {
            continue;
        }
        let Some(driver) = design.driver(kept) else {
            continue;
        };
        if design.pins[driver].inst.is_none() {
            continue;
        }
        let merged = (design.loads(kept).len() - 1 + design.loads(removed).len()) as u32;
        if best.as_ref().is_none_or(|b| merged > b.merged) {
            best = Some(Merge {
                buffer: design.instances[inst].name.clone(),
                master: master.clone(),
                kept_net: design.nets[kept].name.clone(),
                removed_net: design.nets[removed].name.clone(),
                driver: design.pin_name(driver),
                merged,
            });
        }
    }
    best.expect("gcd has a signal buffer that joins two nets")
}

// The four scene workers as the tool's batches drive them
struct WorkerTimer<'a> {
    pool: &'a mut Pool,
    design: &'a Design,
    dir: PathBuf,
    count: usize,
}

impl WorkerTimer<'_> {
    fn file(&mut self, kind: &str, ext: &str) -> PathBuf {
        self.count += 1;
        self.dir.join(format!("{}_{}.{}", kind, self.count, ext))
    }

    fn send(&mut self, command: &str, lines: &[EditLine]) -> reclaim::Result<()> {
        if lines.is_empty() {
            return Ok(());
        }
        let path = self.file(command, "tsv");
        write(&path, &changes::format_body(lines)?);
        self.pool.each_ok(|_| format!("{} {}", command, path.display()))?;
        Ok(())
    }

    fn scenes(&mut self, pins: &dyn Fn(&str) -> PathBuf, request: &dyn Fn(&str) -> String) -> reclaim::Result<Vec<SceneTiming>> {
        let ends = |scene: &str| self.dir.join(format!("endpoints_{}.tsv", slug(scene)));
        self.pool.each_ok(request)?;
        self.pool.each_ok(|scene| format!("endpoints {}", ends(scene).display()))?;
        self.pool
            .scenes()
            .iter()
            .map(|scene| timing::read_scene(&pins(scene), &ends(scene)))
            .collect()
    }
}

impl Timer for WorkerTimer<'_> {
    fn apply(&mut self, lines: &[EditLine]) -> reclaim::Result<()> {
        self.send("apply", lines)
    }

    fn revert(&mut self, lines: &[EditLine]) -> reclaim::Result<()> {
        self.send("revert", lines)
    }

    fn annotate(&mut self, nets: &[(String, [Rc; 2])]) -> reclaim::Result<()> {
        let design = self.design;
        let direction = |pin: &str| match design.find_pin(pin) {
            Some(p) if design.is_driver(p) => PinDir::Output,
            _ => PinDir::Input,
        };
        let mut files = Vec::new();
        for corner in [SLOW, FAST] {
            let written: Vec<spef::NetRc> = nets
                .iter()
                .map(|(name, rcs)| estimate::to_spef(name, &rcs[corner], &direction))
                .collect();
            let refs: Vec<&spef::NetRc> = written.iter().collect();
            let path = self.file(if corner == SLOW { "annotate_slow" } else { "annotate_fast" }, "spef");
            write(&path, &spef::format(&design.top, &refs));
            files.push(path);
        }
        self.pool.each_ok(|scene| {
            let file = if scene.ends_with("/fast") { &files[1] } else { &files[0] };
            format!("annotate {}", file.display())
        })?;
        Ok(())
    }

    fn unannotated(&mut self) -> reclaim::Result<HashSet<String>> {
        let dir = self.dir.clone();
        let file = |scene: &str| dir.join(format!("unannotated_{}.txt", slug(scene)));
        self.pool.each_ok(|scene| format!("unannotated {}", file(scene).display()))?;
        let mut nets = HashSet::new();
        for scene in self.pool.scenes() {
            nets.extend(read(&file(&scene)).lines().map(str::trim).filter(|l| !l.is_empty()).map(str::to_string));
        }
        Ok(nets)
    }

    fn timing(&mut self) -> reclaim::Result<Vec<SceneTiming>> {
        let dir = self.dir.clone();
        let pins = |scene: &str| dir.join(format!("timing_{}.tsv", slug(scene)));
        self.scenes(&pins, &|scene| format!("dump_timing {}", pins(scene).display()))
    }

    fn timing_of(&mut self, touched: &Touched) -> reclaim::Result<Vec<SceneTiming>> {
        let mut list = String::new();
        for pin in &touched.pins {
            list.push_str(&format!("pin {}\n", pin));
        }
        for net in &touched.nets {
            list.push_str(&format!("net {}\n", net));
        }
        let path = self.file("touched", "txt");
        write(&path, &list);
        let dir = self.dir.clone();
        let pins = |scene: &str| dir.join(format!("pins_{}.tsv", slug(scene)));
        self.scenes(&pins, &|scene| format!("dump_pins {} {}", pins(scene).display(), path.display()))
    }
}

// The gcd start with a fanout limit one below the load count that the
// removal of its widest buffer gives the buffer's driver. The reduced image
// pipeline's result had place705/Y at 36 loads against a limit of 35 after
// place704, which drove 23 of them, was taken out of its tree.
//
// Every endpoint floor is opened so that only the electrical checks can
// revert the removal. Verification takes no account of the estimate's own
// fanout check, which a rebuilt tree's estimate does not have, so the
// worker's timing is all that stands between the removal and the result.
#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_removal_one_load_past_the_fanout_limit_is_reverted_in_its_batch() {
    let fixture = common::gcd_fixture();

    // widest merge on the plain start
    let probe = scratch("fanout-merge-probe");
    let (_, start, pool) = open(&probe, &fixture.join("func.sdc"));
    pool.quit().unwrap_or_else(|failure| panic!("{}", failure.message));
    let merge = widest_merge(&start);
    let limit = merge.merged - 1;
    eprintln!(
        "removing {} joins {} into {}: {} loads on {} against a limit of {}",
        merge.buffer, merge.removed_net, merge.kept_net, merge.merged, merge.driver, limit
    );

    // the same start with the limit
    let folder = scratch("fanout-merge");
    let sdc = folder.join("func.sdc");
    write(&sdc, &format!("{}\nset_max_fanout {} [current_design]\n", read(&fixture.join("func.sdc")), limit));
    let (settings, start, mut pool) = open(&folder, &sdc);
    let design = &start.design;
    let library = &start.library;
    let pairs: Vec<(Scene, SceneTiming)> = start.scenes.iter().map(|s| (s.scene.clone(), s.timing.clone())).collect();

    let mut problems = Problems::default();
    for (scene, timing) in &pairs {
        let row = timing.pins.get(&merge.driver);
        problems.check(row.is_some_and(|r| r.max_fanout == Some(limit)), || {
            format!("{} start row of {}: {:?}, expected max_fanout {}", scene.name(), merge.driver, row, limit)
        });
    }

    // estimator and floors of the start
    let graph = Graph::build(design, library);
    let slow_routes = routes(&settings.slow_spef, design);
    let fast_routes = routes(&settings.fast_spef, design);
    let views = |corner: &str| -> Vec<&SceneTiming> {
        pairs.iter().filter(|(scene, _)| scene.corner == corner).map(|(_, timing)| timing).collect()
    };
    let slow = CornerData::from_timing(&graph, Corner::Slow, &views("slow"));
    let fast = CornerData::from_timing(&graph, Corner::Fast, &views("fast"));
    let estimator = Estimator::new(library, design, &graph, [&slow, &fast], [&slow_routes, &fast_routes]);
    let guards = floors::guards(settings.guard_setup, settings.guard_hold, None);
    let mut floors = Floors::new(&pairs, summary::cell_area(design, library), guards);
    for scene in floors.scenes.iter_mut() {
        for end in scene.endpoints.values_mut() {
            end.setup_spend = None;
            end.setup_bar = None;
            end.hold_spend = None;
            end.hold_bar = None;
        }
    }

    let buffer = design.inst(&merge.buffer).expect("the buffer is in the design");
    let effect = estimator.removal(&[buffer]).expect("an estimate for the removal");
    let candidate = Candidate {
        lines: vec![EditLine {
            group: 0,
            edit: Edit::RemoveBuffer {
                inst: merge.buffer.clone(),
                master: merge.master.clone(),
                kept_net: merge.kept_net.clone(),
                removed_net: merge.removed_net.clone(),
            },
        }],
        effect,
        label: merge.buffer.clone(),
        option: "remove_buffer".into(),
        saved: 1.0,
    };

    // the removal's own estimate counts the joined loads
    let timings: Vec<&SceneTiming> = pairs.iter().map(|(_, timing)| timing).collect();
    let estimate = Tracker::new(&graph, &floors, timings, 0.0).try_add(&candidate.effect);
    problems.check(matches!(&estimate, Err(refusal) if refusal.reason == "fanout"), || {
        format!("estimate of the removal: {:?}, expected a refusal with reason fanout", estimate)
    });

    // the workers' full timing of the joined net
    let mut timer = WorkerTimer {
        pool: &mut pool,
        design,
        dir: folder.join("batch"),
        count: 0,
    };
    std::fs::create_dir_all(&timer.dir).expect("batch folder");
    timer.apply(&candidate.lines).unwrap_or_else(|failure| panic!("{}", failure.message));
    timer.annotate(&candidate.effect.annotate).unwrap_or_else(|failure| panic!("{}", failure.message));
    let joined = timer.timing().unwrap_or_else(|failure| panic!("{}", failure.message));
    for (s, timing) in joined.iter().enumerate() {
        let scene = floors.scenes[s].scene.name();
        let row = timing.pins.get(&merge.driver);
        problems.check(
            row.is_some_and(|r| r.fanout == Some(merge.merged) && r.max_fanout == Some(limit)),
            || {
                format!(
                    "{} row of {} with the removal applied: {:?}, expected fanout {} and max_fanout {}",
                    scene, merge.driver, row, merge.merged, limit
                )
            },
        );
        let counted = timing::figures(timing).fanout_violations;
        problems.check(counted >= 1, || format!("{} counts {} fanout violations", scene, counted));
        let misses = floors.electric_misses(s, timing);
        problems.check(misses.iter().any(|m| m.pin == merge.driver), || {
            format!("{} has no bar-ceiling miss at {}: {:?}", scene, merge.driver, misses)
        });
    }
    timer.revert(&candidate.lines).unwrap_or_else(|failure| panic!("{}", failure.message));
    timer.annotate(&candidate.effect.restore).unwrap_or_else(|failure| panic!("{}", failure.message));

    // the batch that holds it
    let outcome = batch::verify(&mut timer, &floors, &graph, vec![candidate])
        .unwrap_or_else(|failure| panic!("verify failed: {}", failure.message));
    let kept: Vec<&str> = outcome.kept.iter().map(|c| c.label.as_str()).collect();
    let declined = outcome.declines.iter().any(|d| d.object == merge.buffer && d.reason == "fanout");
    problems.check(kept.is_empty() && declined, || {
        format!(
            "the batch keeps {:?} and declines {:?}; expected {} declined with reason fanout",
            kept, outcome.declines, merge.buffer
        )
    });
    pool.quit().unwrap_or_else(|failure| panic!("{}", failure.message));
    problems.finish();
}
