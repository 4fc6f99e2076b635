// ----------------------------------------------------------------------------
// flow_api.rs : interface between the command line and the flow
// ----------------------------------------------------------------------------

use std::collections::HashMap;
use std::path::{Path, PathBuf};
use std::time::Instant;

use crate::design::{self, Netlist};
use crate::graph::is_live;
use crate::liberty::{self, LoadReport};
use crate::model::{CellKind, Design, InstClass, Library, Scene, SceneTiming};
use crate::options;
use crate::pool::{slug, Pool};
use crate::protect::{Guard, Patterns, Protection};
use crate::settings::{Settings, CORNERS};
use crate::spef;
use crate::timing::{self, Derate, Expected};
use crate::{Failure, Result, EXIT_BAR, EXIT_OK};

// ============================================================================
// Outcome
// ============================================================================

// How a run or replay that delivered ended. Every other ending is a Failure
// whose code is the exit code.
#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Outcome {
    // the delivered list met every bar floor
    Passed,
    // the final replay missed a bar floor and the last passing list went out
    FellBack,
}

impl Outcome {
    pub fn exit_code(self) -> i32 {
        match self {
            Outcome::Passed => EXIT_OK,
            Outcome::FellBack => EXIT_BAR,
        }
    }
}

// ============================================================================
// Start of a run
// ============================================================================

pub struct SceneStart {
    pub scene: Scene,
    pub derates: Vec<Derate>,
    pub timing: SceneTiming,
}

// Everything read and checked before a run edits anything.
pub struct Start {
    pub library: Library,
    pub library_report: LoadReport,
    pub design: Design,
    pub netlist: Netlist,
    pub scenes: Vec<SceneStart>,
    pub seconds: f64,
}

fn folder_error(path: &Path, error: std::io::Error) -> Failure {
    Failure::input(format!("{}: {}", path.display(), error))
}

// Masters of every placed cell must be in the Liberty files, apart from
// fill, tap and end-cap cells, which have none.
pub fn check_masters(design: &Design, library: &Library) -> Result<()> {
    for inst in design.live_instances() {
        let instance = &design.instances[inst];
        if matches!(
            instance.class,
            InstClass::Fill | InstClass::Tap | InstClass::Endcap
        ) {
            continue;
        }
        if library.master(&instance.master).is_none() {
            return Err(Failure::input(format!(
                "master {} of instance {} is in no Liberty file of the settings",
                instance.master, instance.name
            )));
        }
    }
    Ok(())
}

// Header and net names of each corner's SPEF, in the order of CORNERS. The
// header is checked while the workers load, because the timer refuses a
// file without units with a bare syntax error, which would end the run as
// a failed session rather than as bad input.
pub fn read_spef_outlines(settings: &Settings) -> Result<Vec<spef::Outline>> {
    let mut outlines: Vec<spef::Outline> = Vec::new();
    for corner in CORNERS {
        let file = settings.spef_of(corner);
        if let Some(first) = outlines.first() {
            if file == settings.spef_of(CORNERS[0]) {
                outlines.push(first.clone());
                continue;
            }
        }
        let outline = spef::outline(file)
            .map_err(|failure| Failure::input(format!("{} SPEF {}", corner, failure.message)))?;
        if outline.header.design.is_none() {
            return Err(Failure::input(format!(
                "{} SPEF {}: the header has no *DESIGN line",
                corner,
                file.display()
            )));
        }
        outlines.push(outline);
    }
    Ok(outlines)
}

// Each corner's SPEF must be written for this block and hold parasitics for
// every net with a driver and a load, or the timer would take that net as
// an ideal wire.
pub fn check_spef(settings: &Settings, design: &Design, outlines: &[spef::Outline]) -> Result<()> {
    let loaded: Vec<&str> = (0..design.nets.len())
        .filter(|&net| {
            let record = &design.nets[net];
            !design.is_removed_net(net)
                && !record.special
                && !matches!(record.sigtype.as_str(), "POWER" | "GROUND")
                && design.driver(net).is_some()
                && !design.loads(net).is_empty()
        })
        .map(|net| design.nets[net].name.as_str())
        .collect();
    for (corner, outline) in CORNERS.iter().zip(outlines) {
        let file = settings.spef_of(corner);

        // design name
        if let Some((name, line)) = &outline.header.design {
            if *name != design.top {
                return Err(Failure::input(format!(
                    "{} SPEF {}:{}: *DESIGN {} is not the database's block {}",
                    corner,
                    file.display(),
                    line,
                    name,
                    design.top
                )));
            }
        }

        // loaded nets
        let missing: Vec<&str> = loaded
            .iter()
            .copied()
            .filter(|name| !outline.nets.contains(*name))
            .collect();
        if let Some(first) = missing.first() {
            return Err(Failure::input(format!(
                "{} SPEF {} lacks {} loaded signal net(s) of the database, the first {}",
                corner,
                file.display(),
                missing.len(),
                first
            )));
        }
    }
    Ok(())
}

// protect.dont_use must leave at least one master that a cell option, a
// rebuilt tree or a hold pad could choose. Where some remain, the cells
// without one are declined later with reason dont_use.
pub fn check_dont_use(settings: &Settings, design: &Design, library: &Library) -> Result<()> {
    if settings.dont_use.is_empty() {
        return Ok(());
    }
    let patterns = Patterns {
        instances: settings.protect_instances.clone(),
        nets: settings.protect_nets.clone(),
        dont_use: settings.dont_use.clone(),
    };
    let mut covered = false;

    // cell options
    let protection = Protection::find(design, library, &patterns);
    for inst in 0..design.instances.len() {
        if !is_live(design, inst) || protection.guard[inst] == Guard::Frozen {
            continue;
        }
        let Some(&from) = library.by_name.get(&design.instances[inst].master) else {
            continue;
        };
        let (targets, lost) = options::targets(library, from, protection.guard[inst], &patterns);
        if !targets.is_empty() {
            return Ok(());
        }
        covered |= lost;
    }

    // buffers and inverters of trees and pads
    for master in &library.masters {
        if master.vt.is_none() || !matches!(master.kind, CellKind::Buffer | CellKind::Inverter) {
            continue;
        }
        if !master.dont_use && !patterns.dont_use(&master.name) {
            return Ok(());
        }
        covered = true;
    }

    if covered {
        return Err(Failure::input(format!(
            "protect.dont_use ({}) matches every master that a cell option, buffer tree or hold pad could choose",
            settings.dont_use.join(", ")
        )));
    }
    Ok(())
}

// The design dump of each mode differs only in its clock marks, which are
// joined so that a pin is clock where any mode clocks it.
fn merge_clocks(design: &mut Design, other: &Design) -> Result<()> {
    if other.instances.len() != design.instances.len() || other.pins.len() != design.pins.len() {
        return Err(Failure::session(
            "the design dumps of two modes hold different instances or pins".to_string(),
        ));
    }
    for (pin, reference) in other.pins.iter().enumerate() {
        if reference.clock {
            let name = other.pin_name(pin);
            let index = design.find_pin(&name).ok_or_else(|| {
                Failure::session(format!("pin {} is in one mode's design dump only", name))
            })?;
            design.pins[index].clock = true;
        }
    }
    Ok(())
}

// Loads the Liberty files, starts the workers and reads the start: derates
// first, then the design dump checked against the netlist and the Liberty
// files, then every scene's timing. Bulk files go to FOLDER/start.
pub fn open_start(settings: &Settings, folder: &Path) -> Result<(Start, Pool)> {
    let clock = Instant::now();
    let (mut library, library_report) =
        liberty::load(&settings.liberty_sources(), &settings.liberty_options())?;

    let files = folder.join("start");
    std::fs::create_dir_all(&files).map_err(|error| folder_error(&files, error))?;
    let mut pool = Pool::start(settings, folder)?;
    let scenes: Vec<Scene> = settings.scenes();

    // SPEF headers, read while the workers load
    let outlines = read_spef_outlines(settings)?;
    pool.each_ok(|_| "ready".to_string())?;

    // derates
    let derate_file = |scene: &str| files.join(format!("derates_{}.tsv", slug(scene)));
    pool.each_ok(|scene| format!("derates {}", derate_file(scene).display()))?;
    let mut derates = HashMap::new();
    for scene in &scenes {
        derates.insert(
            scene.name(),
            timing::read_derates(&derate_file(&scene.name()))?,
        );
    }

    // design, one dump a mode
    let names = pool.scenes();
    let mut design: Option<Design> = None;
    for mode in &settings.modes {
        let index = names
            .iter()
            .position(|name| name == &format!("{}/slow", mode.name))
            .expect("a slow scene for every mode");
        let dump: PathBuf = files.join(format!("design_{}", mode.name));
        let reply = pool.request(index, &format!("dump_design {}", dump.display()))?;
        if !reply.ok {
            return Err(Failure::session(format!(
                "worker {} refused dump_design: {}",
                reply.scene, reply.text
            )));
        }
        let read = design::read_dump(&dump)?;
        match design.as_mut() {
            None => design = Some(read),
            Some(first) => merge_clocks(first, &read)?,
        }
    }
    let design = design.expect("at least one mode");
    design::check_placed(&design)?;
    design::check_routed(&design)?;
    let widths: HashMap<String, i64> = design
        .instances
        .iter()
        .map(|instance| (instance.master.clone(), instance.width))
        .collect();
    library.restrict_footprints(&widths);

    let macros: Vec<String> = design
        .live_instances()
        .filter(|&inst| design.instances[inst].class == InstClass::Block)
        .map(|inst| design.instances[inst].name.clone())
        .collect();
    let expected = Expected {
        cell: settings.derate_cell,
        net: settings.derate_net,
        macro_cell: settings.derate_macro,
    };
    let listed: Vec<(String, Vec<Derate>)> = scenes
        .iter()
        .map(|scene| (scene.name(), derates[&scene.name()].clone()))
        .collect();
    timing::check_derates(&listed, &expected, &macros)?;

    // netlist and masters
    let top = settings.top.as_deref().or(Some(design.top.as_str()));
    let netlist = design::read_netlist(&settings.netlist, top)?;
    check_masters(&design, &library)?;
    design::cross_check(&design, &netlist, &library)?;
    check_spef(settings, &design, &outlines)?;
    check_dont_use(settings, &design, &library)?;

    // timing
    let timing_file = |scene: &str| files.join(format!("timing_{}.tsv", slug(scene)));
    let endpoint_file = |scene: &str| files.join(format!("endpoints_{}.tsv", slug(scene)));
    pool.each_ok(|scene| format!("dump_timing {}", timing_file(scene).display()))?;
    pool.each_ok(|scene| format!("endpoints {}", endpoint_file(scene).display()))?;
    let mut starts = Vec::new();
    for scene in scenes {
        let name = scene.name();
        starts.push(SceneStart {
            derates: derates.remove(&name).unwrap_or_default(),
            timing: timing::read_scene(&timing_file(&name), &endpoint_file(&name))?,
            scene,
        });
    }
    Ok((
        Start {
            library,
            library_report,
            design,
            netlist,
            scenes: starts,
            seconds: clock.elapsed().as_secs_f64(),
        },
        pool,
    ))
}

// ============================================================================
// Flow entry points
// ============================================================================

// flow.rs provides the two entry points of the command line with exactly
// these signatures:
//
//   pub fn run(settings: &Settings) -> Result<Outcome>
//   pub fn replay(settings: &Settings, changes: &Path, output: &Path,
//                 no_edits: bool) -> Result<Outcome>
//
// run writes into settings.output, which it first checks with
// Settings::check_output. replay writes into `output`, and with no_edits
// reroutes the nets of the list without editing and writes noise.json
// there. Both may call open_start for the checked start.
