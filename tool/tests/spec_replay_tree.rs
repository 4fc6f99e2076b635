// ----------------------------------------------------------------------------
// spec_replay_tree.rs : rebuilt trees replay with their listed names
// ----------------------------------------------------------------------------

mod common;

use std::collections::{BTreeSet, HashMap};
use std::path::{Path, PathBuf};
use std::process::Command;

use reclaim::changes::{self, ChangeList, Header};
use reclaim::estimate::{self, CornerData, Estimator, RouteModel};
use reclaim::flow_api;
use reclaim::floors::{self, Floors};
use reclaim::graph::Graph;
use reclaim::model::{Corner, Design, Edit, Scene, SceneTiming};
use reclaim::protect::{self, Patterns, Protection, RoleLimits};
use reclaim::settings;
use reclaim::spef;
use reclaim::summary;
use reclaim::tree::{self, TreeContext, TreeSettings};

use common::{read, scratch};

// Parasitics of the start as the tool reads them.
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

fn canonical(odb: &Path, out: &Path) -> String {
    let status = Command::new(common::openroad_on_path())
        .args(["-no_splash", "-exit"])
        .arg(common::root().join("tcl/canonical.tcl"))
        .env("RECLAIM_ODB", odb)
        .env("RECLAIM_OUT", out)
        .output()
        .expect("openroad starts");
    assert!(
        status.status.success() && out.is_file(),
        "canonical dump of {} failed: {}",
        odb.display(),
        String::from_utf8_lossy(&status.stderr)
    );
    read(out)
}

fn written_odb(folder: &Path) -> PathBuf {
    let mut found: Vec<PathBuf> = std::fs::read_dir(folder)
        .unwrap_or_else(|error| panic!("{}: {}", folder.display(), error))
        .filter_map(|entry| entry.ok().map(|entry| entry.path()))
        .filter(|path| path.extension().map(|ext| ext == "odb").unwrap_or(false))
        .collect();
    found.sort();
    assert_eq!(found.len(), 1, "replay wrote {:?}", found);
    found.remove(0)
}

// Lines of a canonical dump of one kind, keyed by their second field.
fn rows<'t>(dump: &'t str, kind: &str) -> HashMap<&'t str, Vec<&'t str>> {
    dump.lines()
        .filter(|line| line.starts_with(&format!("{}\t", kind)))
        .map(|line| {
            let fields: Vec<&str> = line.split('\t').collect();
            (fields[1], fields)
        })
        .collect()
}

// Pin connections of a canonical dump as (instance, pin, net).
fn connections(dump: &str) -> BTreeSet<(String, String, String)> {
    dump.lines()
        .filter(|line| line.starts_with("pin\t"))
        .map(|line| {
            let fields: Vec<&str> = line.split('\t').collect();
            (fields[1].to_string(), fields[2].to_string(), fields[3].to_string())
        })
        .collect()
}

fn design_connections(design: &Design, instances: &BTreeSet<String>) -> BTreeSet<(String, String, String)> {
    let mut out = BTreeSet::new();
    for name in instances {
        let Some(inst) = design.inst(name) else {
            continue;
        };
        for &pin in &design.inst_pins[inst] {
            if let Some(net) = design.net_of(pin) {
                if !matches!(design.nets[net].sigtype.as_str(), "POWER" | "GROUND") {
                    out.insert((name.clone(), design.pins[pin].pin.clone(), design.nets[net].name.clone()));
                }
            }
        }
    }
    out
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_rebuilt_trees_replay_with_their_names_and_the_same_dump() {
    let folder = scratch("replay-tree");
    common::gcd_settings(&folder, None, None, &folder.join("unused"));
    let settings_file = folder.join("settings.toml");
    let settings = settings::read(&settings_file).unwrap_or_else(|failure| panic!("{}", failure.message));
    let (start, pool) = flow_api::open_start(&settings, &folder.join("work")).unwrap_or_else(|failure| panic!("{}", failure.message));
    pool.quit().unwrap_or_else(|failure| panic!("{}", failure.message));

    // the tree programme on the start as a run would call it
    let design = &start.design;
    let library = &start.library;
    let fixture = common::gcd_fixture();
    let slow_routes = routes(&fixture.join("slow.spef"), design);
    let fast_routes = routes(&fixture.join("fast.spef"), design);
    let pairs: Vec<(Scene, SceneTiming)> = start.scenes.iter().map(|s| (s.scene.clone(), s.timing.clone())).collect();
    let guards = floors::guards(settings.guard_setup, settings.guard_hold, None);
    let floors = Floors::new(&pairs, summary::cell_area(design, library), guards);
    let graph = Graph::build(design, library);
    let timings: Vec<&SceneTiming> = pairs.iter().map(|(_, timing)| timing).collect();
    let slow_views: Vec<&SceneTiming> = pairs.iter().filter(|(scene, _)| scene.corner == "slow").map(|(_, t)| t).collect();
    let fast_views: Vec<&SceneTiming> = pairs.iter().filter(|(scene, _)| scene.corner == "fast").map(|(_, t)| t).collect();
    let slow = CornerData::from_timing(&graph, Corner::Slow, &slow_views);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &fast_views);
    let estimator = Estimator::new(library, design, &graph, [&slow, &fast], [&slow_routes, &fast_routes]);
    let patterns = Patterns {
        instances: settings.protect_instances.clone(),
        nets: settings.protect_nets.clone(),
        dont_use: settings.dont_use.clone(),
    };
    let protection = Protection::find(design, library, &patterns);
    let scene_refs: Vec<(&Scene, &SceneTiming)> = pairs.iter().map(|(scene, timing)| (scene, timing)).collect();
    let limits = RoleLimits {
        hold_guard: guards.hold,
        ..RoleLimits::default()
    };
    let roles = protect::roles(design, library, &graph, &protection, &scene_refs, &limits);
    let headroom = tree::headrooms(&graph, &floors, &timings);
    let ctx = TreeContext {
        estimator: &estimator,
        protection: &protection,
        roles: &roles,
        patterns: &patterns,
        headroom: &headroom,
        timings: &timings,
        // gcd's nets are short, so only a 1 um pitch offers new sites that
        // a tree takes; at 5 um every rebuilt tree keeps its present sites
        settings: TreeSettings {
            pitch: 1.0,
            threads: 3,
            ..TreeSettings::default()
        },
        drivers: None,
    };
    let result = tree::rebuild_trees(&ctx, 1);
    let inserted: Vec<(String, String, String)> = result
        .edits
        .iter()
        .filter_map(|line| match &line.edit {
            Edit::InsertBuffer { inst, master, new_net, .. } => Some((inst.clone(), master.clone(), new_net.clone())),
            _ => None,
        })
        .collect();
    let removed: Vec<String> = result
        .edits
        .iter()
        .filter_map(|line| match &line.edit {
            Edit::RemoveBuffer { inst, .. } => Some(inst.clone()),
            _ => None,
        })
        .collect();
    eprintln!(
        "{} trees rebuilt, {} lines, {} inserted, {} removed",
        result.trees.len(),
        result.edits.len(),
        inserted.len(),
        removed.len()
    );
    assert!(!result.trees.is_empty(), "no tree of gcd was rebuilt, so nothing replays");
    assert!(!inserted.is_empty(), "no rebuilt tree inserts a buffer, so no new name is tried");

    // the list, with the true start and settings
    let header = Header {
        start: common::gcd_fingerprint(&common::gcd_fixture().join("results/asap7/gcd/base/6_final.odb"), &folder),
        settings: changes::sha256_file(&settings_file).unwrap(),
        dbu: design.dbu,
    };
    let list = ChangeList::new(header, result.edits.clone());
    let expected = changes::dry_replay(design, library, &list).unwrap_or_else(|failure| panic!("{}", failure.message));
    let list_file = folder.join("trees.changes");
    changes::write(&list_file, &list).unwrap();

    // two replays on fresh copies of the start
    let mut dumps = Vec::new();
    for name in ["first", "second"] {
        let output = folder.join(name);
        let exit = common::reclaim(
            &["replay", &settings_file.display().to_string(), &list_file.display().to_string(), &output.display().to_string()],
            &[],
            &[],
        );
        assert_eq!(exit.code, 0, "replay {} failed: {}", name, exit.text());
        dumps.push(canonical(&written_odb(&output), &folder.join(format!("{}.canonical", name))));
    }
    assert!(dumps[0] == dumps[1], "the two replays differ in their canonical dumps");

    // every new object under its listed name, every removed one gone
    let instances = rows(&dumps[0], "instance");
    let nets = rows(&dumps[0], "net");
    for (inst, master, net) in &inserted {
        let row = instances.get(inst.as_str()).unwrap_or_else(|| panic!("inserted {} is not in the replayed database", inst));
        assert_eq!(row[2], master, "{} has another master", inst);
        assert!(nets.contains_key(net.as_str()), "new net {} is not in the replayed database", net);
    }
    for inst in &removed {
        assert!(!instances.contains_key(inst.as_str()), "removed {} is still in the replayed database", inst);
    }

    // connections of every cell of the rebuilt trees as the list gives them
    let mut touched: BTreeSet<String> = inserted.iter().map(|(inst, _, _)| inst.clone()).collect();
    for line in &result.edits {
        if let Edit::InsertBuffer { loads, .. } = &line.edit {
            touched.extend(loads.iter().filter_map(|load| load.rsplit_once('/').map(|(inst, _)| inst.to_string())));
        }
    }
    let replayed = connections(&dumps[0]);
    let listed = design_connections(&expected, &touched);
    let missing: Vec<_> = listed.difference(&replayed).collect();
    assert!(missing.is_empty(), "connections of the list missing after replay: {:?}", missing);
}
