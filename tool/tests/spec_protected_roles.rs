// ----------------------------------------------------------------------------
// spec_protected_roles.rs : protected objects and roles by structure
// ----------------------------------------------------------------------------

mod common;

use std::collections::{HashMap, HashSet};
use std::path::Path;

use reclaim::buffers;
use reclaim::design;
use reclaim::estimate::{CornerData, Estimator, RouteModel};
use reclaim::graph::Graph;
use reclaim::model::{Corner, Design, Library, Scene, SceneTiming};
use reclaim::options;
use reclaim::protect::{self, Guard, Patterns, Protection, Role, RoleLimits};

use common::{read, write};

const PROTECTION: [&str; 6] = ["dont_touch", "clock", "macro_net", "port_buffer", "physical", "macro"];

struct Block {
    library: Library,
    design: Design,
    graph: Graph,
    start: Vec<(Scene, SceneTiming)>,
}

const MAIN: &[&str] = &[
    "din", "bin/A", "bin/Y", "r1/A", "r1/Y", "r2/A", "r2/Y", "ram0/D",
];
const OUT: &[&str] = &["ram0/Q", "i1/A", "i1/Y", "r3/A", "r3/Y", "bout/A", "bout/Y", "dout"];
const OUT2: &[&str] = &["dt1/A", "dt1/Y", "dout2"];

fn block_from(design: Design, rename: &dyn Fn(&str) -> String) -> Block {
    let library = common::spec_library();
    let graph = Graph::build(&design, &library);
    let main: Vec<String> = MAIN.iter().map(|pin| rename(pin)).collect();
    let out: Vec<String> = OUT.iter().map(|pin| rename(pin)).collect();
    let out2: Vec<String> = OUT2.iter().map(|pin| rename(pin)).collect();
    let main: Vec<&str> = main.iter().map(String::as_str).collect();
    let out: Vec<&str> = out.iter().map(String::as_str).collect();
    let out2: Vec<&str> = out2.iter().map(String::as_str).collect();
    let ram_d = rename("ram0/D");
    let start = common::scenes()
        .into_iter()
        .map(|scene| {
            let timing = common::timing_of(
                &design,
                &[(&main, &ram_d, 40.0, 30.0), (&out, "dout", 25.0, 30.0), (&out2, "dout2", 60.0, 30.0)],
                30.0,
                6.5,
            );
            (scene, timing)
        })
        .collect();
    Block { library, design, graph, start }
}

fn small() -> Block {
    block_from(common::dump("small"), &|pin| pin.to_string())
}

impl Block {
    fn protection(&self, patterns: &Patterns) -> Protection {
        Protection::find(&self.design, &self.library, patterns)
    }

    fn inst(&self, name: &str) -> usize {
        self.design.inst(name).unwrap_or_else(|| panic!("no instance {}", name))
    }

    fn roles(&self, protection: &Protection) -> Vec<Role> {
        let timings: Vec<(&Scene, &SceneTiming)> = self.start.iter().map(|(scene, timing)| (scene, timing)).collect();
        protect::roles(&self.design, &self.library, &self.graph, protection, &timings, &RoleLimits::default())
    }

    fn corners(&self) -> (CornerData, CornerData) {
        let slow: Vec<&SceneTiming> = self.start.iter().filter(|(s, _)| s.corner == "slow").map(|(_, t)| t).collect();
        let fast: Vec<&SceneTiming> = self.start.iter().filter(|(s, _)| s.corner == "fast").map(|(_, t)| t).collect();
        (
            CornerData::from_timing(&self.graph, Corner::Slow, &slow),
            CornerData::from_timing(&self.graph, Corner::Fast, &fast),
        )
    }
}

fn declined(block: &Block, protection: &Protection) -> Vec<(String, &'static str)> {
    protection
        .declines(&block.design)
        .into_iter()
        .map(|decline| {
            assert_eq!(decline.option, "-", "{:?}", decline);
            (decline.object, decline.reason)
        })
        .collect()
}

// ============================================================================
// Protected objects
// ============================================================================

#[test]
fn port_buffers_are_frozen_and_declined_as_port_buffer() {
    let block = small();
    let protection = block.protection(&Patterns::default());
    let rows = declined(&block, &protection);
    for name in ["bout", "bin"] {
        assert_eq!(protection.guard[block.inst(name)], Guard::Frozen, "{} may be edited", name);
        let reasons: Vec<&str> = rows.iter().filter(|(object, _)| object == name).map(|(_, reason)| *reason).collect();
        assert_eq!(reasons, vec!["port_buffer"], "{}", name);
    }
}

#[test]
fn every_protected_role_is_declined_once() {
    let block = small();
    let protection = block.protection(&Patterns::default());
    let rows = declined(&block, &protection);
    let expected = [
        ("cb2", "clock"),
        ("ram0", "macro"),
        ("dt1", "dont_touch"),
        ("fill1", "physical"),
        ("tap1", "physical"),
        ("n3", "macro_net"),
        ("n4", "macro_net"),
        ("cn2", "clock"),
    ];
    for (object, reason) in expected {
        assert!(rows.contains(&(object.to_string(), reason)), "{} not declined as {}: {:?}", object, reason, rows);
    }
    let cb1: Vec<&str> = rows.iter().filter(|(object, _)| object == "cb1").map(|(_, reason)| *reason).collect();
    assert_eq!(cb1.len(), 1, "cb1: {:?}", cb1);
    assert!(cb1[0] == "clock" || cb1[0] == "port_buffer", "cb1: {:?}", cb1);

    let objects: Vec<String> = rows.iter().map(|(object, _)| object.clone()).collect();
    let counted = common::counts(&objects);
    let repeated: Vec<(&String, &usize)> = counted.iter().filter(|(_, n)| **n > 1).collect();
    assert!(repeated.is_empty(), "declined more than once: {:?}", repeated);
    assert!(rows.iter().all(|(_, reason)| PROTECTION.contains(reason)), "{:?}", rows);
    for free in ["r1", "r3"] {
        assert!(!objects.iter().any(|object| object == free), "{} declined as protected: {:?}", free, rows);
        assert_eq!(protection.guard[block.inst(free)], Guard::Free, "{}", free);
    }
}

#[test]
fn macro_net_driver_may_only_swap() {
    let block = small();
    let protection = block.protection(&Patterns::default());
    assert_eq!(protection.guard[block.inst("r2")], Guard::SwapOnly);
}

#[test]
fn settings_patterns_protect_instances_and_nets() {
    let block = small();
    let patterns = Patterns {
        instances: vec!["r?".to_string()],
        nets: vec!["n5".to_string()],
        dont_use: Vec::new(),
    };
    let protection = block.protection(&patterns);
    let rows = declined(&block, &protection);
    for name in ["r1", "r3"] {
        assert_eq!(protection.guard[block.inst(name)], Guard::Frozen, "{}", name);
        assert!(rows.contains(&(name.to_string(), "dont_touch")), "{:?}", rows);
    }
    assert!(rows.contains(&("n5".to_string(), "dont_touch")), "{:?}", rows);
    let n5 = block.design.net("n5").unwrap();
    assert!(!protection.net_free(n5));
}

// ============================================================================
// No edit is offered on a protected object
// ============================================================================

#[test]
fn no_option_or_removal_touches_a_port_buffer() {
    let block = small();
    let patterns = Patterns::default();
    let protection = block.protection(&patterns);
    let roles = block.roles(&protection);
    let (slow, fast) = block.corners();
    let routes = RouteModel::default();
    let estimator = Estimator::new(&block.library, &block.design, &block.graph, [&slow, &fast], [&routes, &routes]);

    let frozen: HashSet<usize> = ["bout", "bin", "cb1", "cb2", "dt1", "ram0"].iter().map(|name| block.inst(name)).collect();
    let (queue, _) = options::queue(&estimator, &protection, &patterns, &HashSet::new(), false);
    for option in &queue {
        assert!(
            !frozen.contains(&option.inst),
            "option {:?} offered for {}",
            option.kind,
            block.design.instances[option.inst].name
        );
    }
    let r2 = block.inst("r2");
    assert!(
        queue.iter().filter(|option| option.inst == r2).all(|option| option.kind == options::OptionKind::Swap),
        "a macro net driver is offered more than a swap"
    );
    assert!(queue.iter().any(|option| option.inst == block.inst("r1")), "the free repeater r1 has no option");

    for (chain, _) in buffers::candidates(&estimator, &protection, &roles) {
        for inst in &chain {
            assert!(
                !frozen.contains(inst) && *inst != r2,
                "removal chain {:?} takes {}",
                chain,
                block.design.instances[*inst].name
            );
        }
    }
}

// ============================================================================
// Roles
// ============================================================================

#[test]
fn roles_follow_structure() {
    let block = small();
    let protection = block.protection(&Patterns::default());
    let roles = block.roles(&protection);
    let role = |name: &str| roles[block.inst(name)];
    assert_eq!(role("bout"), Role::PortBuffer);
    assert_eq!(role("bin"), Role::PortBuffer);
    assert_eq!(role("cb2"), Role::Clock);
    assert_eq!(role("ram0"), Role::Macro);
    assert_eq!(role("r1"), Role::Repeater);
    assert_eq!(role("r3"), Role::Repeater);
}

#[test]
fn every_unprotected_buffer_is_a_repeater() {
    let block = small();
    let protection = block.protection(&Patterns::default());
    let roles = block.roles(&protection);
    assert_eq!(roles[block.inst("r2")], Role::Repeater);
}

// Every instance and inner net gets a new name; ports keep theirs.
fn renamed_dump(folder: &Path) -> HashMap<String, String> {
    let source = common::case("small/dump");
    let instances = read(&source.join("instances.tsv"));
    let nets = read(&source.join("nets.tsv"));
    let pins = read(&source.join("pins.tsv"));
    let ports: HashSet<String> = pins
        .lines()
        .skip(1)
        .filter(|line| line.starts_with("-\t"))
        .map(|line| line.split('\t').nth(1).unwrap().to_string())
        .collect();
    let mut map = HashMap::new();
    for (index, line) in instances.lines().skip(1).enumerate() {
        let name = line.split('\t').next().unwrap();
        map.insert(name.to_string(), format!("u_blk\\/q{}_{}", 97 - index, name.len()));
    }
    let mut net_map = HashMap::new();
    for (index, line) in nets.lines().skip(1).enumerate() {
        let name = line.split('\t').next().unwrap();
        if !ports.contains(name) && name != "VDD" && name != "VSS" {
            net_map.insert(name.to_string(), format!("w\\[{}\\]", 300 + index));
        }
    }
    let swap = |text: &str, column: usize, table: &HashMap<String, String>| -> String {
        let mut out = String::new();
        for (number, line) in text.lines().enumerate() {
            let mut fields: Vec<String> = line.split('\t').map(str::to_string).collect();
            if number > 0 {
                if let Some(new) = table.get(&fields[column]) {
                    fields[column] = new.clone();
                }
            }
            out.push_str(&fields.join("\t"));
            out.push('\n');
        }
        out
    };
    write(&folder.join("instances.tsv"), &swap(&instances, 0, &map));
    write(&folder.join("nets.tsv"), &swap(&nets, 0, &net_map));
    write(&folder.join("pins.tsv"), &swap(&swap(&pins, 0, &map), 2, &net_map));
    write(&folder.join("header.tsv"), &read(&source.join("header.tsv")));
    map
}

#[test]
fn roles_survive_renaming_every_instance_and_net() {
    let folder = common::scratch("roles-renamed");
    let map = renamed_dump(&folder);
    let renamed = design::read_dump(&folder).unwrap_or_else(|failure| panic!("{}", failure.message));
    let rename = |pin: &str| -> String {
        match pin.rsplit_once('/') {
            Some((inst, name)) => format!("{}/{}", map[inst], name),
            None => pin.to_string(),
        }
    };
    let original = small();
    let other = block_from(renamed, &rename);
    let patterns = Patterns::default();
    let first = original.roles(&original.protection(&patterns));
    let second = other.roles(&other.protection(&patterns));
    assert_eq!(first, second);

    let reasons = |block: &Block| -> Vec<Option<&'static str>> { block.protection(&patterns).inst_reason };
    assert_eq!(reasons(&original), reasons(&other));
}
