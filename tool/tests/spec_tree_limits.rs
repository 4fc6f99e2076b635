// ----------------------------------------------------------------------------
// spec_tree_limits.rs : per-sink delay limits of the tree programme
// ----------------------------------------------------------------------------

mod common;

use std::collections::{BTreeMap, HashMap};
use std::path::Path;

use reclaim::changes::{self, ChangeList, Header};
use reclaim::design;
use reclaim::estimate::{CornerData, Estimator, Rc, RouteModel};
use reclaim::floors::{Floors, Guards};
use reclaim::graph::Graph;
use reclaim::liberty::{self, Options, Source};
use reclaim::model::{CellKind, Corner, Design, Endpoint, Library, PinDir, PinTiming, Scene, SceneTiming, Table};
use reclaim::protect::{Patterns, Protection, Role};
use reclaim::tree::{self, Headroom, TreeContext, TreeResult, TreeSettings};

// smallest input slew and default_max_transition of the ASAP7 tables, ps
const MIN_SLEW: f64 = 5.0;
const SLEW_LIMIT: f64 = 320.0;

const MARGIN: f64 = 0.05;
const LN9: f64 = 2.197_224_577;
const DRIVER_SLEW: f64 = 20.0;
const ROW_HEIGHT: f64 = 0.27;

// M7 of the platform's layer table, slow and fast, kOhm and fF per um
const WIRE_RES: [f64; 2] = [0.0125, 0.0113];
const WIRE_CAP: [f64; 2] = [0.147, 0.132];

// Allowed difference between the programme's delay model and this one
const TIME_TOLERANCE: f64 = 3.0;
const ELECTRIC_TOLERANCE: f64 = 0.03;

// guards and the unrelated endpoint that sets each scene's WNS
const GUARDS: Guards = Guards { setup: 10.0, hold: 5.0 };
const OTHER_SETUP: f64 = 20.0;
const OTHER_HOLD: f64 = 50.0;


// ============================================================================
// ASAP7 cells
// ============================================================================

struct Cell {
    inverting: bool,
    input_cap: f64,
    max_cap: f64,
    area: f64,
    leakage: f64,
    rise: Table,
    fall: Table,
    rise_slew: Table,
    fall_slew: Table,
}

struct Kit {
    cells: HashMap<String, Cell>,
}

fn flavor(cell: &str) -> &'static str {
    match cell.rsplit('_').next() {
        Some("R") => "RVT",
        Some("L") => "LVT",
        Some("SL") => "SLVT",
        _ => panic!("{} has no Vt suffix", cell),
    }
}

fn number_after(block: &str, key: &str) -> f64 {
    block
        .split(key)
        .nth(1)
        .and_then(|tail| tail.split([';', '\n']).next())
        .map(|value| value.trim().parse().unwrap_or_else(|_| panic!("{} is not a number", key)))
        .unwrap_or_else(|| panic!("no {}", key))
}

impl Kit {
    fn load(names: &[&str]) -> Kit {
        let mut slow = HashMap::new();
        let mut typical = HashMap::new();
        for name in ["RVT", "LVT", "SLVT"] {
            slow.insert(name, common::read_liberty_text(&common::asap7_file("INVBUF", name, "SS")));
            typical.insert(name, common::read_liberty_text(&common::asap7_file("INVBUF", name, "TT")));
        }
        let mut cells = HashMap::new();
        for &name in names {
            if cells.contains_key(name) {
                continue;
            }
            let text = &slow[flavor(name)];
            let block = common::cell_block(text, name);
            let output = &block[block.find("pin (Y)").expect("pin Y")..];
            cells.insert(
                name.to_string(),
                Cell {
                    inverting: name.starts_with("INV"),
                    input_cap: common::asap7_input_cap(text, name, "A"),
                    max_cap: number_after(output, "max_capacitance :"),
                    area: number_after(block, "area :"),
                    leakage: common::asap7_leakage(&typical[flavor(name)], name),
                    rise: common::asap7_table(text, name, "Y", "cell_rise"),
                    fall: common::asap7_table(text, name, "Y", "cell_fall"),
                    rise_slew: common::asap7_table(text, name, "Y", "rise_transition"),
                    fall_slew: common::asap7_table(text, name, "Y", "fall_transition"),
                },
            );
        }
        Kit { cells }
    }

    fn cell(&self, name: &str) -> &Cell {
        self.cells.get(name).unwrap_or_else(|| panic!("cell {} not loaded", name))
    }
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

// ============================================================================
// Delay model: NLDM cells, Elmore wires
// ============================================================================

// Late arrival and slew of each edge at a pin
#[derive(Clone, Copy, Debug)]
struct Wave {
    rise: f64,
    fall: f64,
    rise_slew: f64,
    fall_slew: f64,
}

// Early arrival of each edge, every cell taken at the smallest table slew
#[derive(Clone, Copy, Debug)]
struct Early {
    rise: f64,
    fall: f64,
}

fn through_cell(cell: &Cell, input: Wave, load: f64) -> Wave {
    let (to_rise, to_fall) = if cell.inverting {
        ((input.fall, input.fall_slew), (input.rise, input.rise_slew))
    } else {
        ((input.rise, input.rise_slew), (input.fall, input.fall_slew))
    };
    Wave {
        rise: to_rise.0 + common::interpolate(&cell.rise, to_rise.1, load),
        fall: to_fall.0 + common::interpolate(&cell.fall, to_fall.1, load),
        rise_slew: common::interpolate(&cell.rise_slew, to_rise.1, load),
        fall_slew: common::interpolate(&cell.fall_slew, to_fall.1, load),
    }
}

fn early_through_cell(cell: &Cell, input: Early, load: f64) -> Early {
    let (to_rise, to_fall) = if cell.inverting {
        (input.fall, input.rise)
    } else {
        (input.rise, input.fall)
    };
    Early {
        rise: to_rise + common::interpolate(&cell.rise, MIN_SLEW, load),
        fall: to_fall + common::interpolate(&cell.fall, MIN_SLEW, load),
    }
}

fn through_wire(wave: Wave, delay: f64) -> Wave {
    let ramp = LN9 * delay;
    Wave {
        rise: wave.rise + delay,
        fall: wave.fall + delay,
        rise_slew: (wave.rise_slew.powi(2) + ramp * ramp).sqrt(),
        fall_slew: (wave.fall_slew.powi(2) + ramp * ramp).sqrt(),
    }
}

// Elmore delay from the root pin to every other pin of an RC tree.
fn elmore(rc: &Rc, root: &str, pin_cap: &dyn Fn(&str) -> f64) -> HashMap<String, f64> {
    let n = rc.cap.len();
    let mut adjacent: Vec<Vec<(usize, f64)>> = vec![Vec::new(); n];
    for &(a, b, r) in &rc.res {
        adjacent[a].push((b, r));
        adjacent[b].push((a, r));
    }
    let start = rc
        .pins
        .iter()
        .find(|(pin, _)| pin == root)
        .map(|&(_, node)| node)
        .unwrap_or_else(|| panic!("RC has no pin {}", root));
    let mut node_cap = rc.cap.clone();
    for (pin, node) in &rc.pins {
        if pin != root {
            node_cap[*node] += pin_cap(pin);
        }
    }
    let mut parent = vec![(usize::MAX, 0.0); n];
    let mut seen = vec![false; n];
    let mut order = vec![start];
    seen[start] = true;
    let mut next = 0;
    while next < order.len() {
        let node = order[next];
        next += 1;
        for &(other, r) in &adjacent[node] {
            if !seen[other] {
                seen[other] = true;
                parent[other] = (node, r);
                order.push(other);
            }
        }
    }
    let mut downstream = node_cap;
    for &node in order.iter().rev() {
        let (up, _) = parent[node];
        if up != usize::MAX {
            downstream[up] += downstream[node];
        }
    }
    let mut delay = vec![0.0; n];
    for &node in &order {
        let (up, r) = parent[node];
        if up != usize::MAX {
            delay[node] = delay[up] + r * downstream[node];
        }
    }
    rc.pins
        .iter()
        .filter(|(pin, _)| pin != root)
        .map(|(pin, node)| {
            assert!(seen[*node], "pin {} is not connected to {}", pin, root);
            (pin.clone(), delay[*node])
        })
        .collect()
}

// Driver, repeaters and sinks with the parasitics of each driven net
struct Circuit {
    masters: HashMap<String, String>,
    stages: HashMap<String, Rc>,
}

struct SinkCell {
    master: String,
    load: f64,
}

// One driving cell of a tree: its load, and the output slew at that load
// from an input at the slew ceiling
#[derive(Clone, Debug)]
struct Drive {
    inst: String,
    load: f64,
    max_cap: f64,
    slew_at_ceiling: f64,
}

#[derive(Debug, Default)]
struct Evaluation {
    late: HashMap<String, f64>,
    early: HashMap<String, f64>,
    // early arrival with each cell at the lesser of its rise and fall delay
    blind_early: HashMap<String, f64>,
    pin_slew: HashMap<String, f64>,
    drives: Vec<Drive>,
    leakage: f64,
    area: f64,
    cells: Vec<String>,
}

fn evaluate(kit: &Kit, circuit: &Circuit, sinks: &BTreeMap<String, SinkCell>, driver: &str) -> Evaluation {
    let mut out = Evaluation::default();
    let ceiling = (1.0 - MARGIN) * SLEW_LIMIT;
    let start = Wave {
        rise: 0.0,
        fall: 0.0,
        rise_slew: DRIVER_SLEW,
        fall_slew: DRIVER_SLEW,
    };
    let mut stack = vec![(driver.to_string(), start, Early { rise: 0.0, fall: 0.0 }, 0.0)];
    while let Some((inst, wave, early, blind)) = stack.pop() {
        let cell = kit.cell(&circuit.masters[&inst]);
        if inst != driver {
            out.leakage += cell.leakage;
            out.area += cell.area;
            out.cells.push(inst.clone());
        }
        let rc = circuit
            .stages
            .get(&inst)
            .unwrap_or_else(|| panic!("no parasitics for the net driven by {}", inst));
        let root = format!("{}/Y", inst);
        let pin_cap = |pin: &str| {
            let owner = pin.rsplit_once('/').map(|(owner, _)| owner).unwrap_or(pin);
            kit.cell(&circuit.masters[owner]).input_cap
        };
        let load = rc.cap.iter().sum::<f64>()
            + rc.pins.iter().filter(|(pin, _)| *pin != root).map(|(pin, _)| pin_cap(pin)).sum::<f64>();
        let output = through_cell(cell, wave, load);
        let output_early = early_through_cell(cell, early, load);
        let output_blind = blind
            + common::interpolate(&cell.rise, MIN_SLEW, load).min(common::interpolate(&cell.fall, MIN_SLEW, load));
        out.drives.push(Drive {
            inst: inst.clone(),
            load,
            max_cap: cell.max_cap,
            slew_at_ceiling: common::interpolate(&cell.rise_slew, ceiling, load)
                .max(common::interpolate(&cell.fall_slew, ceiling, load)),
        });
        out.pin_slew.insert(root.clone(), output.rise_slew.max(output.fall_slew));
        for (pin, delay) in elmore(rc, &root, &pin_cap) {
            let at_pin = through_wire(output, delay);
            let early_at_pin = Early {
                rise: output_early.rise + delay,
                fall: output_early.fall + delay,
            };
            out.pin_slew.insert(pin.clone(), at_pin.rise_slew.max(at_pin.fall_slew));
            let owner = pin.rsplit_once('/').map(|(owner, _)| owner.to_string()).unwrap();
            match sinks.get(&owner) {
                Some(sink) => {
                    let after = through_cell(kit.cell(&sink.master), at_pin, sink.load);
                    out.late.insert(owner.clone(), after.rise.max(after.fall));
                    out.early.insert(owner.clone(), early_at_pin.rise.min(early_at_pin.fall));
                    out.blind_early.insert(owner, output_blind + delay);
                }
                None => stack.push((owner, at_pin, early_at_pin, output_blind + delay)),
            }
        }
    }
    out
}

// Delay limits of every sink and ceilings of every driving cell
struct Limits {
    upper: HashMap<String, f64>,
    pin_slew: HashMap<String, f64>,
    lower: HashMap<String, f64>,
    driver: String,
    driver_cap_ceiling: f64,
    area: f64,
}

impl Limits {
    fn new(present: &Evaluation, driver: &str, headroom: &BTreeMap<String, (f64, f64)>) -> Limits {
        let drive = present.drives.iter().find(|drive| drive.inst == driver).unwrap();
        Limits {
            upper: present
                .late
                .iter()
                .map(|(sink, late)| (sink.clone(), late + headroom[sink].0))
                .collect(),
            lower: present
                .early
                .iter()
                .map(|(sink, early)| (sink.clone(), early - headroom[sink].1))
                .collect(),
            pin_slew: present.pin_slew.clone(),
            driver: driver.to_string(),
            driver_cap_ceiling: drive.load.max((1.0 - MARGIN) * drive.max_cap),
            area: present.area,
        }
    }

    // Worst excess over the delay limits (ps) and over the electrical
    // ceilings (fraction of the ceiling); negative where every one is met.
    // Input pins are held to their slew ceiling as the timer sees it, wire
    // included.
    fn excess(&self, found: &Evaluation) -> (f64, f64) {
        let mut time = f64::NEG_INFINITY;
        for (sink, upper) in &self.upper {
            time = time.max(found.late[sink] - upper);
        }
        for (sink, lower) in &self.lower {
            time = time.max(lower - found.early[sink]);
        }
        let slew_ceiling = (1.0 - MARGIN) * SLEW_LIMIT;
        let mut electric = f64::NEG_INFINITY;
        for drive in &found.drives {
            let cap_ceiling = if drive.inst == self.driver {
                self.driver_cap_ceiling
            } else {
                (1.0 - MARGIN) * drive.max_cap
            };
            electric = electric.max(drive.load / cap_ceiling - 1.0);
            if drive.inst != self.driver {
                electric = electric.max(drive.slew_at_ceiling / slew_ceiling - 1.0);
            }
        }
        for (pin, slew) in &found.pin_slew {
            if pin.ends_with("/A") {
                let ceiling = slew_ceiling.max(*self.pin_slew.get(pin).unwrap_or(&0.0));
                electric = electric.max(slew / ceiling - 1.0);
            }
        }
        (time, electric)
    }
}

// ============================================================================
// Routes
// ============================================================================

// The route as an RC tree of 1 um sections, each holding its capacitance at
// its far node, rooted at the driver's output.
struct Route {
    parent: Vec<usize>,
    dist: Vec<u32>,
    xy: Vec<(i64, i64)>,
    children: Vec<Vec<usize>>,
    sinks: Vec<Vec<String>>,
}

impl Route {
    fn new(origin: (i64, i64)) -> Route {
        Route {
            parent: vec![usize::MAX],
            dist: vec![0],
            xy: vec![origin],
            children: vec![Vec::new()],
            sinks: vec![Vec::new()],
        }
    }

    fn grow(&mut self, from: usize, length: u32, step: (i64, i64)) -> usize {
        let mut at = from;
        for _ in 0..length {
            let node = self.parent.len();
            self.parent.push(at);
            self.dist.push(self.dist[at] + 1);
            let (x, y) = self.xy[at];
            self.xy.push((x + step.0, y + step.1));
            self.children.push(Vec::new());
            self.sinks.push(Vec::new());
            self.children[at].push(node);
            at = node;
        }
        at
    }

    // Parasitics of the net driven from `root`, up to the next cells.
    fn stage(&self, root: usize, root_pin: &str, cells: &HashMap<usize, String>, corner: usize) -> (Rc, u32) {
        let mut rc = Rc {
            cap: vec![0.0],
            res: Vec::new(),
            pins: vec![(root_pin.to_string(), 0)],
        };
        let mut length = 0;
        let mut stack: Vec<(usize, usize)> = self.children[root].iter().map(|&child| (child, 0)).collect();
        while let Some((node, up)) = stack.pop() {
            let local = rc.cap.len();
            let span = self.dist[node] - self.dist[self.parent[node]];
            length += span;
            rc.cap.push(WIRE_CAP[corner] * span as f64);
            rc.res.push((up, local, WIRE_RES[corner] * span as f64));
            for sink in &self.sinks[node] {
                rc.pins.push((format!("{}/A", sink), local));
            }
            if let Some(name) = cells.get(&node) {
                rc.pins.push((format!("{}/A", name), local));
                continue;
            }
            for &child in &self.children[node] {
                stack.push((child, local));
            }
        }
        (rc, length)
    }

    fn circuit(&self, driver: &str, cells: &BTreeMap<usize, (String, String)>, masters: &HashMap<String, String>) -> Circuit {
        let names: HashMap<usize, String> = cells.iter().map(|(&node, (name, _))| (node, name.clone())).collect();
        let mut circuit = Circuit {
            masters: masters.clone(),
            stages: HashMap::new(),
        };
        let (rc, _) = self.stage(0, &format!("{}/Y", driver), &names, 0);
        circuit.stages.insert(driver.to_string(), rc);
        for (&node, (name, master)) in cells {
            let (rc, _) = self.stage(node, &format!("{}/Y", name), &names, 0);
            circuit.stages.insert(name.clone(), rc);
            circuit.masters.insert(name.clone(), master.clone());
        }
        circuit
    }
}


fn width_dbu(kit: &Kit, master: &str) -> i64 {
    (kit.cell(master).area / ROW_HEIGHT * 1000.0).round() as i64
}


// The tree as the programme left it, with the parasitics it gave each net.
fn circuit_after(design: &Design, result: &TreeResult, start: &[RouteModel; 2], sinks: &BTreeMap<String, SinkCell>) -> Result<Circuit, String> {
    let mut annotated: HashMap<String, Rc> = HashMap::new();
    for tree in &result.trees {
        for (net, rcs) in &tree.effect.annotate {
            annotated.insert(net.clone(), rcs[0].clone());
        }
    }
    let mut circuit = Circuit {
        masters: HashMap::new(),
        stages: HashMap::new(),
    };
    let mut stack = vec!["drv".to_string()];
    while let Some(inst) = stack.pop() {
        let index = design.inst(&inst).ok_or(format!("instance {} is missing", inst))?;
        circuit.masters.insert(inst.clone(), design.instances[index].master.clone());
        if sinks.contains_key(&inst) {
            continue;
        }
        let output = design.pin_of(index, "Y").ok_or(format!("{} has no Y", inst))?;
        let net = design.net_of(output).ok_or(format!("{}/Y has no net", inst))?;
        let name = design.nets[net].name.clone();
        let rc = annotated
            .get(&name)
            .or_else(|| start[0].nets.get(&name))
            .cloned()
            .ok_or(format!("net {} has no parasitics after the rebuild", name))?;
        for &pin in &design.nets[net].pins {
            let pin_name = design.pin_name(pin);
            if !rc.pins.iter().any(|(p, _)| *p == pin_name) {
                return Err(format!("the parasitics of net {} lack its pin {}", name, pin_name));
            }
            if design.pins[pin].dir == PinDir::Input {
                let owner = design.pins[pin].inst.map(|i| design.instances[i].name.clone()).unwrap();
                stack.push(owner);
            }
        }
        if rc.pins.len() != design.nets[net].pins.len() {
            return Err(format!("the parasitics of net {} name pins that are not on it", name));
        }
        circuit.stages.insert(inst, rc);
    }
    Ok(circuit)
}


// ============================================================================
// Chains
// ============================================================================

// A driver, repeaters at the given distances and one sink at the end of a
// straight route; slacks of the sink's path in each scene.
struct Chain {
    length: u32,
    driver: &'static str,
    repeaters: Vec<(u32, &'static str)>,
    sink: &'static str,
    sink_load: f64,
    setup: [f64; 4],
    hold: [f64; 4],
}

struct Prepared {
    route: Route,
    sinks: BTreeMap<String, SinkCell>,
    repeaters: BTreeMap<usize, (String, String)>,
    masters: HashMap<String, String>,
    design: Design,
    routes: [RouteModel; 2],
    scenes: Vec<(Scene, SceneTiming)>,
}

fn scenes() -> Vec<Scene> {
    [("func", "slow"), ("test", "slow"), ("func", "fast"), ("test", "fast")]
        .iter()
        .map(|(mode, corner)| Scene {
            mode: mode.to_string(),
            corner: corner.to_string(),
        })
        .collect()
}

// Every buffer and inverter of the library, which the programme may choose
fn kit(library: &Library) -> Kit {
    let names: Vec<&str> = library
        .masters
        .iter()
        .filter(|master| matches!(master.kind, CellKind::Buffer | CellKind::Inverter))
        .map(|master| master.name.as_str())
        .collect();
    Kit::load(&names)
}

// The platform's own dont_use list
fn patterns() -> Patterns {
    Patterns {
        dont_use: vec!["*x1p*_ASAP7*".to_string(), "*xp*_ASAP7*".to_string()],
        ..Patterns::default()
    }
}

fn prepare(kit: &Kit, chain: &Chain, folder: &Path) -> Prepared {
    let mut route = Route::new((10_000, 20_000));
    let end = route.grow(0, chain.length, (1000, 0));
    route.sinks[end].push("load".to_string());
    let mut repeaters = BTreeMap::new();
    for (k, (at, master)) in chain.repeaters.iter().enumerate() {
        repeaters.insert(*at as usize, (format!("rep{}", k), master.to_string()));
    }
    let mut sinks = BTreeMap::new();
    sinks.insert(
        "load".to_string(),
        SinkCell {
            master: chain.sink.to_string(),
            load: chain.sink_load,
        },
    );
    let mut masters: HashMap<String, String> = HashMap::new();
    masters.insert("drv".to_string(), chain.driver.to_string());
    masters.insert("load".to_string(), chain.sink.to_string());

    // dump
    let mut instances = String::from("name\tmaster\tx\ty\torient\tstatus\tdont_touch\tclass\twidth\theight\n");
    let mut pins = String::from("inst\tpin\tnet\tdir\tclock\n");
    let mut nets = String::from("name\tsigtype\tdont_touch\tspecial\twire_dbu\tvias\thas_port\n");
    let mut place = |name: &str, master: &str, (x, y): (i64, i64)| {
        instances.push_str(&format!(
            "{}\t{}\t{}\t{}\tR0\tPLACED\t0\tCORE\t{}\t270\n",
            name,
            master,
            x,
            y,
            width_dbu(kit, master)
        ));
    };
    place("drv", chain.driver, route.xy[0]);
    place("load", chain.sink, route.xy[end]);
    place("other", "INVx1_ASAP7_75t_R", (10_000, 30_000));
    for (&node, (name, master)) in &repeaters {
        place(name, master, route.xy[node]);
    }
    let names: HashMap<usize, String> = repeaters.iter().map(|(&node, (name, _))| (node, name.clone())).collect();
    let mut drivers: Vec<(usize, String)> = vec![(0, "drv".to_string())];
    drivers.extend(repeaters.iter().map(|(&node, (name, _))| (node, name.clone())));
    let mut routes = [RouteModel::default(), RouteModel::default()];
    for (node, name) in &drivers {
        let net = format!("t_{}", name);
        let root = format!("{}/Y", name);
        let (slow, length) = route.stage(*node, &root, &names, 0);
        let (fast, _) = route.stage(*node, &root, &names, 1);
        pins.push_str(&format!("{}\tY\t{}\tout\t0\n", name, net));
        for (pin, _) in slow.pins.iter().skip(1) {
            let (owner, port) = pin.rsplit_once('/').unwrap();
            pins.push_str(&format!("{}\t{}\t{}\tin\t0\n", owner, port, net));
        }
        nets.push_str(&format!("{}\tSIGNAL\t0\t0\t{}\t2\t0\n", net, length * 1000));
        routes[0].nets.insert(net.clone(), slow);
        routes[1].nets.insert(net, fast);
    }
    pins.push_str("-\tdin\tdin\tin\t0\ndrv\tA\tdin\tin\t0\nother\tA\tdin\tin\t0\n");
    pins.push_str("load\tY\tq_load\tout\t0\nother\tY\tq_other\tout\t0\n");
    nets.push_str("din\tSIGNAL\t0\t0\t2000\t2\t1\nq_load\tSIGNAL\t0\t0\t0\t0\t0\nq_other\tSIGNAL\t0\t0\t0\t0\t0\n");
    nets.push_str("VDD\tPOWER\t0\t1\t0\t0\t0\nVSS\tGROUND\t0\t1\t0\t0\t0\n");
    common::write(&folder.join("instances.tsv"), &instances);
    common::write(&folder.join("pins.tsv"), &pins);
    common::write(&folder.join("nets.tsv"), &nets);
    common::write(
        &folder.join("header.tsv"),
        "key\tvalue\ntop\tchain\ndbu\t1000\ndie\t0 0 1000000 100000\ncore\t1080 1080 998920 98920\nsite_width\t54\nrow_height\t270\n",
    );
    let design = design::read_dump(folder).unwrap_or_else(|failure| panic!("{}", failure.message));

    // timing of the four scenes, the sink's path slack on every pin of it
    let mut prepared = Prepared {
        route,
        sinks,
        repeaters,
        masters,
        design,
        routes,
        scenes: Vec::new(),
    };
    let present = evaluate(kit, &prepared.circuit(&prepared.repeaters), &prepared.sinks, "drv");
    for (s, scene) in scenes().into_iter().enumerate() {
        let mut timing = SceneTiming::default();
        for index in 0..prepared.design.pins.len() {
            let name = prepared.design.pin_name(index);
            let reference = &prepared.design.pins[index];
            let output = reference.dir == PinDir::Output && reference.inst.is_some();
            let owner = name.rsplit_once('/').map(|(owner, _)| owner.to_string()).unwrap_or_default();
            let on_path = owner != "other";
            let load = if !output {
                None
            } else if owner == "load" {
                Some(chain.sink_load)
            } else {
                present.drives.iter().find(|drive| drive.inst == owner).map(|drive| drive.load).or(Some(1.0))
            };
            let master = reference.inst.map(|inst| prepared.design.instances[inst].master.clone());
            timing.pins.insert(
                name.clone(),
                PinTiming {
                    setup_slack: Some(if on_path { chain.setup[s] } else { OTHER_SETUP }),
                    hold_slack: Some(if on_path { chain.hold[s] } else { OTHER_HOLD }),
                    arrival_max: Some(100.0),
                    arrival_min: Some(80.0),
                    slew: Some(*present.pin_slew.get(&name).unwrap_or(&DRIVER_SLEW)),
                    cap: load,
                    max_slew: Some(SLEW_LIMIT),
                    max_cap: if output { master.map(|master| kit.cell(&master).max_cap) } else { None },
                    fanout: if output { Some(1) } else { None },
                    max_fanout: None,
                },
            );
        }
        timing.endpoints.push(Endpoint {
            pin: "load/Y".to_string(),
            setup_slack: Some(chain.setup[s]),
            hold_slack: Some(chain.hold[s]),
            clock: "clk".to_string(),
        });
        timing.endpoints.push(Endpoint {
            pin: "other/Y".to_string(),
            setup_slack: Some(OTHER_SETUP),
            hold_slack: Some(OTHER_HOLD),
            clock: "clk".to_string(),
        });
        prepared.scenes.push((scene, timing));
    }
    prepared
}

impl Prepared {
    fn circuit(&self, cells: &BTreeMap<usize, (String, String)>) -> Circuit {
        self.route.circuit("drv", cells, &self.masters)
    }
}

struct Outcome {
    headroom: Headroom,
    present: Evaluation,
    found: Evaluation,
    limits: Limits,
    result: TreeResult,
    driver_wire: f64,
    total_wire: f64,
}

fn solve(kit: &Kit, library: &Library, prepared: &Prepared) -> Outcome {
    let design = &prepared.design;
    let graph = Graph::build(design, library);
    let views: Vec<&SceneTiming> = prepared.scenes.iter().map(|(_, timing)| timing).collect();
    let floors = Floors::new(&prepared.scenes, 0.0, GUARDS);
    let headroom = tree::headrooms(&graph, &floors, &views);
    let slow = CornerData::from_timing(&graph, Corner::Slow, &views[..2]);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &views[2..]);
    let estimator = Estimator::new(library, design, &graph, [&slow, &fast], [&prepared.routes[0], &prepared.routes[1]]);
    let patterns = patterns();
    let protection = Protection::find(design, library, &patterns);
    let roles: Vec<Role> = design
        .instances
        .iter()
        .map(|instance| if instance.name.starts_with("rep") { Role::Repeater } else { Role::Logic })
        .collect();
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

    let sink_headroom = headroom[design.find_pin("load/A").unwrap()];
    let mut by_sink = BTreeMap::new();
    by_sink.insert("load".to_string(), (sink_headroom.setup, sink_headroom.hold));
    let present = evaluate(kit, &prepared.circuit(&prepared.repeaters), &prepared.sinks, "drv");
    let limits = Limits::new(&present, "drv", &by_sink);
    let header = Header {
        start: "-".to_string(),
        settings: "-".to_string(),
        dbu: 1000,
    };
    let after = changes::dry_replay(design, library, &ChangeList::new(header, result.edits.clone()))
        .unwrap_or_else(|failure| panic!("the rebuilt tree does not replay: {}", failure.message));
    let circuit = circuit_after(&after, &result, &prepared.routes, &prepared.sinks).unwrap_or_else(|message| panic!("{}", message));
    let found = evaluate(kit, &circuit, &prepared.sinks, "drv");
    let driver_wire = circuit.stages["drv"].cap.iter().sum();
    let total_wire = circuit.stages.values().map(|rc| rc.cap.iter().sum::<f64>()).sum();
    Outcome {
        headroom: sink_headroom,
        present,
        found,
        limits,
        result,
        driver_wire,
        total_wire,
    }
}

impl Outcome {
    fn describe(&self) -> String {
        let mut cells: Vec<String> = self.found.cells.clone();
        cells.sort();
        format!(
            "sink headroom setup {:.1} hold {:.1}; late {:.1} -> {:.1} (limit {:.1}); early {:.1} -> {:.1} (limit {:.1}); \
             cells {} -> {:?}; leakage {:.4} -> {:.4} nW; driver net holds {:.0}% of the wire; declines {:?}",
            self.headroom.setup,
            self.headroom.hold,
            self.present.late["load"],
            self.found.late["load"],
            self.limits.upper["load"],
            self.present.early["load"],
            self.found.early["load"],
            self.limits.lower["load"],
            self.present.cells.len(),
            cells,
            self.present.leakage,
            self.found.leakage,
            100.0 * self.driver_wire / self.total_wire,
            self.result.declines.iter().map(|decline| decline.detail.clone()).collect::<Vec<_>>()
        )
    }

    fn meets_limits(&self) -> bool {
        let (time, electric) = self.limits.excess(&self.found);
        time <= TIME_TOLERANCE && electric <= ELECTRIC_TOLERANCE && self.found.area <= self.limits.area + 1e-9
    }
}

// ============================================================================
// Long net with three repeaters
// ============================================================================

// 357 um of M7 from an INVx2 to one sink, with three BUFx4 near the
// quarters. Setup slack 110 ps in the worst scene against a WNS of 20 ps and
// a 10 ps guard leaves 80 ps of headroom.
fn long_net(setup_slow: f64) -> Chain {
    Chain {
        length: 357,
        driver: "INVx2_ASAP7_75t_R",
        repeaters: vec![(93, "BUFx4_ASAP7_75t_R"), (181, "BUFx4_ASAP7_75t_R"), (268, "BUFx4_ASAP7_75t_R")],
        sink: "INVx2_ASAP7_75t_R",
        sink_load: 3.0,
        setup: [setup_slow, setup_slow + 20.0, setup_slow + 40.0, setup_slow + 50.0],
        hold: [40.0, 45.0, 30.0, 35.0],
    }
}

#[test]
fn one_repeater_near_the_middle_fits_the_route() {
    let kit = kit(&asap7_library());
    let folder = common::scratch("tree-limits-route");
    let prepared = prepare(&kit, &long_net(110.0), &folder);
    let present = evaluate(&kit, &prepared.circuit(&prepared.repeaters), &prepared.sinks, "drv");
    let mut headroom = BTreeMap::new();
    headroom.insert("load".to_string(), (80.0, f64::INFINITY));
    let limits = Limits::new(&present, "drv", &headroom);

    let mut middle = BTreeMap::new();
    middle.insert(180, ("mid".to_string(), "BUFx2_ASAP7_75t_R".to_string()));
    let one = evaluate(&kit, &prepared.circuit(&middle), &prepared.sinks, "drv");
    let (time, electric) = limits.excess(&one);
    assert!(
        time < -TIME_TOLERANCE && electric < -ELECTRIC_TOLERANCE,
        "one BUFx2 at 180 um misses a limit: {:.1} ps, {:.1}% (late {:.1} against {:.1} today)",
        time,
        100.0 * electric,
        one.late["load"],
        present.late["load"]
    );
    let added = one.late["load"] - present.late["load"];
    assert!((0.0..=30.0).contains(&added), "one repeater adds {:.1} ps, not a little more delay", added);

    let none = evaluate(&kit, &prepared.circuit(&BTreeMap::new()), &prepared.sinks, "drv");
    let (_, electric) = limits.excess(&none);
    assert!(electric > ELECTRIC_TOLERANCE, "the bare route meets slew and capacitance");
}

#[test]
fn three_repeaters_with_80_ps_of_headroom_become_fewer() {
    let library = asap7_library();
    let kit = kit(&library);
    let folder = common::scratch("tree-limits-80");
    let prepared = prepare(&kit, &long_net(110.0), &folder);
    let outcome = solve(&kit, &library, &prepared);
    let text = outcome.describe();
    eprintln!("{}", text);

    assert!((outcome.headroom.setup - 80.0).abs() < 0.01, "sink setup headroom is not 80 ps: {}", text);
    assert_eq!(outcome.result.trees.len(), 1, "the tree was not rebuilt: {}", text);
    assert!(outcome.found.cells.len() < 3, "the tree kept three cells: {}", text);
    if outcome.found.cells.len() == 1 {
        let share = outcome.driver_wire / outcome.total_wire;
        assert!((0.25..=0.75).contains(&share), "the one repeater is not near the middle: {}", text);
    }
    assert!(outcome.found.late["load"] > outcome.present.late["load"], "the sink is not later: {}", text);
    assert!(outcome.meets_limits(), "the rebuilt tree misses a limit: {}", text);
    assert!(outcome.found.leakage < outcome.present.leakage, "no leakage saved: {}", text);
}

#[test]
fn without_setup_headroom_the_sink_is_not_made_later() {
    let library = asap7_library();
    let kit = kit(&library);
    let open = solve(&kit, &library, &prepare(&kit, &long_net(110.0), &common::scratch("tree-limits-80-again")));
    let folder = common::scratch("tree-limits-0");
    let outcome = solve(&kit, &library, &prepare(&kit, &long_net(30.0), &folder));
    let text = outcome.describe();
    eprintln!("{}", text);

    assert!(outcome.headroom.setup.abs() < 0.01, "sink setup headroom is not 0 ps: {}", text);
    assert!(
        outcome.found.late["load"] <= outcome.present.late["load"] + TIME_TOLERANCE,
        "the sink is later than today: {}",
        text
    );
    assert!(outcome.meets_limits(), "the tree misses a limit: {}", text);
    assert!(
        outcome.found.leakage > open.found.leakage,
        "no headroom saves as much as 80 ps of it: {}\nwith 80 ps: {}",
        text,
        open.describe()
    );
}

// ============================================================================
// Short net with one repeater and no hold headroom
// ============================================================================

// Removing the repeater saves leakage and makes the sink earlier; the hold
// slack of 5 ps equals the spending floor, so the sink has no hold headroom.
fn short_net(hold_slow: f64) -> Chain {
    Chain {
        length: 33,
        driver: "INVx2_ASAP7_75t_R",
        repeaters: vec![(14, "BUFx2_ASAP7_75t_R")],
        sink: "INVx2_ASAP7_75t_R",
        sink_load: 2.0,
        setup: [150.0, 160.0, 170.0, 180.0],
        hold: [hold_slow, hold_slow + 10.0, hold_slow + 20.0, hold_slow + 30.0],
    }
}

#[test]
fn a_sink_without_hold_headroom_keeps_its_delay() {
    let library = asap7_library();
    let kit = kit(&library);
    let folder = common::scratch("tree-limits-hold");
    let prepared = prepare(&kit, &short_net(5.0), &folder);
    let outcome = solve(&kit, &library, &prepared);
    let text = outcome.describe();
    eprintln!("{}", text);

    assert!(outcome.headroom.hold.abs() < 0.01, "sink hold headroom is not 0 ps: {}", text);
    assert!(!outcome.found.cells.is_empty(), "the repeater was removed: {}", text);
    assert!(
        outcome.found.early["load"] >= outcome.present.early["load"] - TIME_TOLERANCE,
        "the sink is earlier than today: {}",
        text
    );
    assert!(outcome.meets_limits(), "the tree misses a limit: {}", text);
}

#[test]
fn with_hold_headroom_the_same_repeater_goes() {
    let library = asap7_library();
    let kit = kit(&library);
    let folder = common::scratch("tree-limits-hold-open");
    let prepared = prepare(&kit, &short_net(60.0), &folder);
    let outcome = solve(&kit, &library, &prepared);
    let text = outcome.describe();
    eprintln!("{}", text);

    assert!(outcome.headroom.hold >= 50.0, "sink hold headroom is under 50 ps: {}", text);
    assert!(outcome.found.cells.is_empty(), "the repeater stayed: {}", text);
    assert!(outcome.found.early["load"] < outcome.present.early["load"], "the sink is not earlier: {}", text);
    assert!(outcome.meets_limits(), "the tree misses a limit: {}", text);
}
