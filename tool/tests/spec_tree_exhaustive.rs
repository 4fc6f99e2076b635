// ----------------------------------------------------------------------------
// spec_tree_exhaustive.rs : tree programme against exhaustive search
// ----------------------------------------------------------------------------

mod common;

use std::collections::{BTreeMap, HashMap};
use std::path::Path;

use reclaim::changes::{self, ChangeList, Header};
use reclaim::design;
use reclaim::estimate::{CornerData, Estimator, Rc, RouteModel};
use reclaim::graph::Graph;
use reclaim::liberty::{self, Options, Source};
use reclaim::model::{CellKind, Corner, Design, Endpoint, Library, PinDir, PinTiming, SceneTiming, Table};
use reclaim::protect::{Patterns, Protection, Role};
use reclaim::tree::{self, Headroom, TreeContext, TreeResult, TreeSettings};

use common::Problems;

// smallest input slew and default_max_transition of the ASAP7 tables, ps
const MIN_SLEW: f64 = 5.0;
const SLEW_LIMIT: f64 = 320.0;

const MARGIN: f64 = 0.05;
const LN9: f64 = 2.197_224_577;
const DRIVER_SLEW: f64 = 20.0;
const ROW_HEIGHT: f64 = 0.27;

// M4 of the platform's layer table, slow and fast, kOhm and fF per um
const WIRE_RES: [f64; 2] = [0.0203, 0.0183];
const WIRE_CAP: [f64; 2] = [0.189, 0.170];

// Allowed differences between the programme's delay model and this one
const TIME_TOLERANCE: f64 = 3.0;
const ELECTRIC_TOLERANCE: f64 = 0.03;

const CASES: usize = 100;
const MAX_SITES: usize = 6;

const BUFFERS: [&str; 5] = [
    "BUFx2_ASAP7_75t_R",
    "BUFx4_ASAP7_75t_R",
    "BUFx2_ASAP7_75t_L",
    "BUFx2_ASAP7_75t_SL",
    "HB1xp67_ASAP7_75t_R",
];
const WITH_INVERTERS: [&str; 5] = [
    "BUFx2_ASAP7_75t_R",
    "BUFx4_ASAP7_75t_R",
    "BUFx2_ASAP7_75t_SL",
    "INVx1_ASAP7_75t_R",
    "INVx2_ASAP7_75t_R",
];
const PRESENT: [&str; 3] = ["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL"];
const DRIVERS: [&str; 3] = ["INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "INVx3_ASAP7_75t_R"];
const SINKS: [&str; 4] = [
    "INVx1_ASAP7_75t_R",
    "INVx2_ASAP7_75t_R",
    "INVx4_ASAP7_75t_R",
    "INVx8_ASAP7_75t_R",
];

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

// Every buffer and inverter of the library outside `allowed`.
fn dont_use_except(library: &Library, allowed: &[&str]) -> Patterns {
    let dont_use = library
        .masters
        .iter()
        .filter(|master| matches!(master.kind, CellKind::Buffer | CellKind::Inverter))
        .filter(|master| !allowed.contains(&master.name.as_str()))
        .map(|master| master.name.clone())
        .collect();
    Patterns {
        dont_use,
        ..Patterns::default()
    }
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

    fn is_plain(&self, node: usize) -> bool {
        node != 0 && self.children[node].len() == 1 && self.sinks[node].is_empty()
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

// ============================================================================
// Cases
// ============================================================================

struct Rng(u64);

impl Rng {
    fn next(&mut self) -> u64 {
        self.0 ^= self.0 << 13;
        self.0 ^= self.0 >> 7;
        self.0 ^= self.0 << 17;
        self.0
    }

    fn below(&mut self, n: usize) -> usize {
        (self.next() % n as u64) as usize
    }

    fn pick<'a, T>(&mut self, items: &'a [T]) -> &'a T {
        &items[self.below(items.len())]
    }
}

struct Case {
    label: String,
    pitch: u32,
    route: Route,
    driver_master: String,
    sinks: BTreeMap<String, SinkCell>,
    sink_nodes: BTreeMap<String, usize>,
    repeaters: BTreeMap<usize, (String, String)>,
    headroom: BTreeMap<String, (f64, f64)>,
    sites: Vec<usize>,
}

impl Case {
    // Candidate sites: every pitch point along the route and each present
    // repeater
    fn find_sites(&mut self) {
        let mut sites: Vec<usize> = (1..self.route.parent.len())
            .filter(|&node| self.route.dist[node] % self.pitch == 0 || self.repeaters.contains_key(&node))
            .collect();
        sites.sort_unstable();
        self.sites = sites;
    }

    fn masters(&self) -> HashMap<String, String> {
        let mut masters: HashMap<String, String> =
            self.sinks.iter().map(|(name, sink)| (name.clone(), sink.master.clone())).collect();
        masters.insert("drv".to_string(), self.driver_master.clone());
        masters
    }

    fn circuit(&self, cells: &BTreeMap<usize, (String, String)>) -> Circuit {
        self.route.circuit("drv", cells, &self.masters())
    }
}

// A binary route to `count` sinks from `from`, with segment lengths that
// never put a branch point or a sink on the pitch.
fn grow_sinks(rng: &mut Rng, case: &mut Case, from: usize, count: usize, step: (i64, i64), next_sink: &mut usize) {
    let pitch = case.pitch;
    let mut length = (pitch as usize * (3 + rng.below(17)) / 10).max(1) as u32;
    while (case.route.dist[from] + length) % pitch == 0 {
        length += 1;
    }
    let end = case.route.grow(from, length, step);
    if count == 1 {
        let name = format!("s{}", *next_sink);
        *next_sink += 1;
        case.route.sinks[end].push(name.clone());
        case.sink_nodes.insert(name.clone(), end);
        let master = rng.pick(&SINKS).to_string();
        let load = 1.0 + rng.below(5) as f64;
        case.sinks.insert(name, SinkCell { master, load });
        return;
    }
    let left = 1 + rng.below(count - 1);
    grow_sinks(rng, case, end, left, (1000, 0), next_sink);
    grow_sinks(rng, case, end, count - left, (0, 1000), next_sink);
}

fn random_case(rng: &mut Rng, index: usize) -> Case {
    loop {
        let pitch = [5, 40, 100][index % 3];
        let mut case = Case {
            label: String::new(),
            pitch,
            route: Route::new((20_000, 20_000)),
            driver_master: rng.pick(&DRIVERS).to_string(),
            sinks: BTreeMap::new(),
            sink_nodes: BTreeMap::new(),
            repeaters: BTreeMap::new(),
            headroom: BTreeMap::new(),
            sites: Vec::new(),
        };
        let count = 1 + rng.below(4);
        let mut next_sink = 0;
        grow_sinks(rng, &mut case, 0, count, (1000, 0), &mut next_sink);
        let plain: Vec<usize> = (1..case.route.parent.len())
            .filter(|&node| case.route.is_plain(node) && case.route.dist[node] % pitch != 0)
            .collect();
        let wanted = 1 + rng.below(3);
        for k in 0..wanted {
            let node = *rng.pick(&plain);
            if !case.repeaters.contains_key(&node) {
                case.repeaters.insert(node, (format!("rep{}", k), rng.pick(&PRESENT).to_string()));
            }
        }
        case.find_sites();
        if case.sites.len() < 2 || case.sites.len() > MAX_SITES {
            continue;
        }
        for name in case.sinks.keys() {
            let setup = *rng.pick(&[0.0, 3.0, 8.0, 15.0, 30.0, 60.0, f64::INFINITY]);
            let hold = *rng.pick(&[0.0, 5.0, f64::INFINITY, f64::INFINITY]);
            case.headroom.insert(name.clone(), (setup, hold));
        }
        case.label = format!(
            "case {} (pitch {} um, {} sinks, {} repeaters, {} sites, {} um of route, driver {})",
            index,
            pitch,
            count,
            case.repeaters.len(),
            case.sites.len(),
            case.route.parent.len() - 1,
            case.driver_master
        );
        return case;
    }
}

// ============================================================================
// Design for the programme
// ============================================================================

fn width_dbu(kit: &Kit, master: &str) -> i64 {
    (kit.cell(master).area / ROW_HEIGHT * 1000.0).round() as i64
}

struct Built {
    design: Design,
    routes: [RouteModel; 2],
    timing: SceneTiming,
    headroom: Vec<Headroom>,
    roles: Vec<Role>,
}

fn build(kit: &Kit, case: &Case, present: &Evaluation, folder: &Path) -> Built {
    let mut instances = String::from("name\tmaster\tx\ty\torient\tstatus\tdont_touch\tclass\twidth\theight\n");
    let mut pins = String::from("inst\tpin\tnet\tdir\tclock\n");
    let mut nets = String::from("name\tsigtype\tdont_touch\tspecial\twire_dbu\tvias\thas_port\n");
    let mut routes = [RouteModel::default(), RouteModel::default()];
    let names: HashMap<usize, String> =
        case.repeaters.iter().map(|(&node, (name, _))| (node, name.clone())).collect();

    // cells
    let mut place = |name: &str, master: &str, node: usize| {
        let (x, y) = case.route.xy[node];
        instances.push_str(&format!(
            "{}\t{}\t{}\t{}\tR0\tPLACED\t0\tCORE\t{}\t270\n",
            name,
            master,
            x,
            y,
            width_dbu(kit, master)
        ));
    };
    place("drv", &case.driver_master, 0);
    for (&node, (name, master)) in &case.repeaters {
        place(name, master, node);
    }
    for (name, sink) in &case.sinks {
        place(name, &sink.master, case.sink_nodes[name]);
    }

    // nets of the tree, one per driving cell
    let mut drivers: Vec<(usize, String)> = vec![(0, "drv".to_string())];
    drivers.extend(case.repeaters.iter().map(|(&node, (name, _))| (node, name.clone())));
    for (node, name) in &drivers {
        let net = format!("t_{}", name);
        let root = format!("{}/Y", name);
        let (slow, length) = case.route.stage(*node, &root, &names, 0);
        let (fast, _) = case.route.stage(*node, &root, &names, 1);
        pins.push_str(&format!("{}\tY\t{}\tout\t0\n", name, net));
        for (pin, _) in slow.pins.iter().skip(1) {
            let (owner, port) = pin.rsplit_once('/').unwrap();
            pins.push_str(&format!("{}\t{}\t{}\tin\t0\n", owner, port, net));
        }
        nets.push_str(&format!("{}\tSIGNAL\t0\t0\t{}\t{}\t0\n", net, length * 1000, 2 * slow.pins.len()));
        routes[0].nets.insert(net.clone(), slow);
        routes[1].nets.insert(net, fast);
    }
    pins.push_str("-\tdin\tdin\tin\t0\ndrv\tA\tdin\tin\t0\n");
    nets.push_str("din\tSIGNAL\t0\t0\t2000\t2\t1\n");
    for name in case.sinks.keys() {
        pins.push_str(&format!("{}\tY\tq_{}\tout\t0\n", name, name));
        nets.push_str(&format!("q_{}\tSIGNAL\t0\t0\t0\t0\t0\n", name));
    }
    nets.push_str("VDD\tPOWER\t0\t1\t0\t0\t0\nVSS\tGROUND\t0\t1\t0\t0\t0\n");
    common::write(&folder.join("instances.tsv"), &instances);
    common::write(&folder.join("pins.tsv"), &pins);
    common::write(&folder.join("nets.tsv"), &nets);
    common::write(
        &folder.join("header.tsv"),
        "key\tvalue\ntop\ttree\ndbu\t1000\ndie\t0 0 2000000 2000000\ncore\t1080 1080 1998920 1998920\nsite_width\t54\nrow_height\t270\n",
    );
    let design = design::read_dump(folder).unwrap_or_else(|failure| panic!("{}", failure.message));

    // present timing as the timer would give it
    let mut timing = SceneTiming::default();
    for index in 0..design.pins.len() {
        let name = design.pin_name(index);
        let output = design.pins[index].dir == PinDir::Output && design.pins[index].inst.is_some();
        let owner = name.rsplit_once('/').map(|(owner, _)| owner.to_string()).unwrap_or_default();
        let load = if !output {
            None
        } else if let Some(sink) = case.sinks.get(&owner) {
            Some(sink.load)
        } else {
            present.drives.iter().find(|drive| drive.inst == owner).map(|drive| drive.load)
        };
        let master = design.find_pin(&name).and_then(|pin| design.pins[pin].inst).map(|inst| design.instances[inst].master.clone());
        timing.pins.insert(
            name.clone(),
            PinTiming {
                setup_slack: Some(500.0),
                hold_slack: Some(500.0),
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
    for name in case.sinks.keys() {
        timing.endpoints.push(Endpoint {
            pin: format!("{}/Y", name),
            setup_slack: Some(500.0),
            hold_slack: Some(500.0),
            clock: "clk".to_string(),
        });
    }

    // headroom of each sink, and the least of those below every other pin
    let mut headroom = vec![Headroom::OPEN; design.pins.len()];
    let below = |node: usize| -> (f64, f64) {
        let mut least = (f64::INFINITY, f64::INFINITY);
        let mut stack = vec![node];
        while let Some(at) = stack.pop() {
            for sink in &case.route.sinks[at] {
                let (setup, hold) = case.headroom[sink];
                least = (least.0.min(setup), least.1.min(hold));
            }
            stack.extend(case.route.children[at].iter().copied());
        }
        least
    };
    for (name, &(setup, hold)) in &case.headroom {
        headroom[design.find_pin(&format!("{}/A", name)).unwrap()] = Headroom { setup, hold };
    }
    for (node, name) in &drivers {
        let (setup, hold) = below(*node);
        for pin in ["A", "Y"] {
            headroom[design.find_pin(&format!("{}/{}", name, pin)).unwrap()] = Headroom { setup, hold };
        }
    }

    let roles = design
        .instances
        .iter()
        .map(|instance| {
            if instance.name.starts_with("rep") {
                Role::Repeater
            } else {
                Role::Logic
            }
        })
        .collect();
    Built {
        design,
        routes,
        timing,
        headroom,
        roles,
    }
}

fn solve(library: &Library, built: &Built, patterns: &Patterns, pitch: f64) -> TreeResult {
    let graph = Graph::build(&built.design, library);
    let views: Vec<&SceneTiming> = vec![&built.timing];
    let slow = CornerData::from_timing(&graph, Corner::Slow, &views);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &views);
    let estimator = Estimator::new(library, &built.design, &graph, [&slow, &fast], [&built.routes[0], &built.routes[1]]);
    let protection = Protection::find(&built.design, library, patterns);
    let settings = TreeSettings {
        pitch,
        threads: 1,
        ..TreeSettings::default()
    };
    let ctx = TreeContext {
        estimator: &estimator,
        protection: &protection,
        roles: &built.roles,
        patterns,
        headroom: &built.headroom,
        timings: &views,
        settings,
        drivers: None,
    };
    tree::rebuild_trees(&ctx, 1)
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
// Exhaustive search
// ============================================================================

struct Best {
    tight: f64,
    loose: f64,
    tight_cells: Vec<String>,
    tight_detail: String,
    searched: usize,
}

fn inverters_ok(case: &Case, choice: &[Option<&str>]) -> bool {
    for &sink_node in case.sink_nodes.values() {
        let mut inverted = false;
        let mut node = sink_node;
        while node != 0 {
            if let Some(k) = case.sites.iter().position(|&site| site == node) {
                if let Some(master) = choice[k] {
                    if master.starts_with("INV") {
                        inverted = !inverted;
                    }
                }
            }
            node = case.route.parent[node];
        }
        if inverted {
            return false;
        }
    }
    true
}

fn search(kit: &Kit, case: &Case, limits: &Limits, allowed: &[&str]) -> Best {
    let mut best = Best {
        tight: f64::INFINITY,
        loose: f64::INFINITY,
        tight_cells: Vec::new(),
        tight_detail: String::new(),
        searched: 0,
    };
    let options: Vec<Option<&str>> = std::iter::once(None).chain(allowed.iter().map(|&name| Some(name))).collect();
    let sites = case.sites.len();
    let total = options.len().pow(sites as u32);
    let mut choice = vec![None; sites];
    for code in 0..total {
        let mut rest = code;
        let mut area = 0.0;
        let mut leakage = 0.0;
        for slot in choice.iter_mut() {
            *slot = options[rest % options.len()];
            rest /= options.len();
            if let Some(master) = slot {
                area += kit.cell(master).area;
                leakage += kit.cell(master).leakage;
            }
        }
        if area > limits.area + 1e-9 || leakage >= best.tight {
            continue;
        }
        if !inverters_ok(case, &choice) {
            continue;
        }
        let cells: BTreeMap<usize, (String, String)> = choice
            .iter()
            .enumerate()
            .filter_map(|(k, master)| master.map(|master| (case.sites[k], (format!("c{}", case.sites[k]), master.to_string()))))
            .collect();
        let found = evaluate(kit, &case.circuit(&cells), &case.sinks, "drv");
        best.searched += 1;
        let (time, electric) = limits.excess(&found);
        if time <= TIME_TOLERANCE && electric <= ELECTRIC_TOLERANCE && leakage < best.loose {
            best.loose = leakage;
        }
        if time <= -TIME_TOLERANCE && electric <= -ELECTRIC_TOLERANCE && leakage < best.tight {
            best.tight = leakage;
            best.tight_cells = cells.values().map(|(_, master)| master.clone()).collect();
            let circuit = case.circuit(&cells);
            best.tight_detail = describe(&found, limits, &circuit.masters);
        }
    }
    best
}

// ============================================================================
// Tests
// ============================================================================

fn describe(found: &Evaluation, limits: &Limits, kit_cells: &HashMap<String, String>) -> String {
    let mut sinks: Vec<&String> = limits.upper.keys().collect();
    sinks.sort();
    let mut text = String::new();
    for sink in sinks {
        text.push_str(&format!(
            "  {}: late {:.1} (limit {:.1}), early {:.1} (limit {:.1}, edge-blind {:.1}), slew {:.1}\n",
            sink,
            found.late[sink],
            limits.upper[sink],
            found.early[sink],
            limits.lower[sink],
            found.blind_early[sink],
            found.pin_slew[&format!("{}/A", sink)]
        ));
    }
    let mut cells: Vec<String> = found.cells.iter().map(|cell| format!("{}={}", cell, kit_cells[cell])).collect();
    cells.sort();
    text.push_str(&format!("  cells: {}\n", cells.join(" ")));
    for drive in &found.drives {
        text.push_str(&format!(
            "  {} drives {:.1} fF (max {:.1}), slew at ceiling {:.1}\n",
            drive.inst, drive.load, drive.max_cap, drive.slew_at_ceiling
        ));
    }
    text
}

struct Tally {
    ran: usize,
    rebuilt: usize,
    inverted: usize,
}

// Runs `cases` random trees through the programme and the search, both on
// the `allowed` cells, and notes every difference in `problems`.
fn compare(tag: &str, allowed: &[&str], cases: usize, seed: u64, problems: &mut Problems) -> Tally {
    let library = asap7_library();
    let mut names: Vec<&str> = allowed.to_vec();
    names.extend(PRESENT);
    names.extend(DRIVERS);
    names.extend(SINKS);
    let kit = Kit::load(&names);
    let patterns = dont_use_except(&library, allowed);
    let mut rng = Rng(seed);
    let mut tally = Tally {
        ran: 0,
        rebuilt: 0,
        inverted: 0,
    };

    let mut index = 0;
    while tally.ran < cases {
        let case = random_case(&mut rng, index);
        index += 1;
        let present_circuit = case.circuit(&case.repeaters);
        let present = evaluate(&kit, &present_circuit, &case.sinks, "drv");
        let limits = Limits::new(&present, "drv", &case.headroom);
        let (_, electric) = limits.excess(&present);
        if electric > -ELECTRIC_TOLERANCE {
            // a start that already sits at a ceiling leaves no clear answer
            continue;
        }
        tally.ran += 1;

        let folder = common::scratch(&format!("tree-{}-{}", tag, index));
        let built = build(&kit, &case, &present, &folder);

        // the dump and its parasitics must time as the route does
        let read_back = circuit_after(&built.design, &TreeResult::default(), &built.routes, &case.sinks)
            .unwrap_or_else(|message| panic!("{}: {}", case.label, message));
        let again = evaluate(&kit, &read_back, &case.sinks, "drv");
        for (sink, late) in &present.late {
            assert!((again.late[sink] - late).abs() < 1e-6, "{}: present tree does not read back", case.label);
        }

        let result = solve(&library, &built, &patterns, case.pitch as f64);
        problems.check(result.stats.sites == case.sites.len(), || {
            let route = &case.route;
            let at = |nodes: Vec<usize>| nodes.iter().map(|&node| route.dist[node]).collect::<Vec<_>>();
            format!(
                "{}: the programme works on {} sites where the pitch and the present repeaters give {} (at {:?} um; branch points at {:?} um)",
                case.label,
                result.stats.sites,
                case.sites.len(),
                at(case.sites.clone()),
                at((0..route.parent.len()).filter(|&node| route.children[node].len() > 1).collect())
            )
        });
        let best = search(&kit, &case, &limits, allowed);
        let bin = (0.01 * present.leakage).max(0.01);

        // the programme's tree, replayed and timed here
        let header = Header {
            start: "-".to_string(),
            settings: "-".to_string(),
            dbu: 1000,
        };
        let list = ChangeList::new(header, result.edits.clone());
        let after = match changes::dry_replay(&built.design, &library, &list) {
            Ok(design) => design,
            Err(failure) => {
                problems.check(false, || format!("{}: the rebuilt tree does not replay: {}", case.label, failure.message));
                continue;
            }
        };
        let circuit = match circuit_after(&after, &result, &built.routes, &case.sinks) {
            Ok(circuit) => circuit,
            Err(message) => {
                problems.check(false, || format!("{}: {}", case.label, message));
                continue;
            }
        };
        let found = evaluate(&kit, &circuit, &case.sinks, "drv");
        let (time, electric) = limits.excess(&found);
        if !result.trees.is_empty() {
            tally.rebuilt += 1;
        }
        if best.tight_cells.iter().any(|cell| cell.starts_with("INV")) {
            tally.inverted += 1;
        }

        let detail = || {
            format!(
                "{}\n present {:.4} nW, programme {:.4} nW, exhaustive {:.4} nW (within tolerance {:.4} nW), bin {:.4} nW, best cells {:?}\n programme's tree:\n{} present tree:\n{} best tree:\n{}",
                case.label,
                present.leakage,
                found.leakage,
                best.tight,
                best.loose,
                bin,
                best.tight_cells,
                describe(&found, &limits, &circuit.masters),
                describe(&present, &limits, &present_circuit.masters),
                best.tight_detail
            )
        };
        problems.check(time <= TIME_TOLERANCE && electric <= ELECTRIC_TOLERANCE, || {
            format!("programme's tree misses a limit by {:.2} ps or {:.1}%:\n{}", time, 100.0 * electric, detail())
        });
        problems.check(found.area <= present.area + 1e-9, || {
            format!("programme's tree has more buffer area ({:.5} um2 against {:.5}):\n{}", found.area, present.area, detail())
        });
        let cells = found.cells.len().max(best.tight_cells.len()).max(1) as f64;
        let target = best.tight.min(present.leakage);
        problems.check(found.leakage <= target + bin * cells + 1e-9, || {
            format!("exhaustive search finds less leakage:\n{}", detail())
        });
        problems.check(found.leakage >= best.loose - bin * cells - 1e-9, || {
            format!("programme's leakage is below every tree that meets the limits:\n{}", detail())
        });
        for tree in &result.trees {
            problems.check((tree.leakage_after - found.leakage).abs() <= 1e-3 * present.leakage.max(1.0), || {
                format!("reported leakage {:.4} nW differs from the cells' {:.4} nW:\n{}", tree.leakage_after, found.leakage, detail())
            });
        }
        eprintln!(
            "{}: present {:.4} nW, programme {:.4} nW, exhaustive {:.4} nW over {} trees",
            case.label, present.leakage, found.leakage, best.tight, best.searched
        );
    }
    tally
}

#[test]
fn small_buffer_trees_match_exhaustive_search() {
    let mut problems = Problems::default();
    let tally = compare("buffers", &BUFFERS, CASES, 0x9e37_79b9_7f4a_7c15, &mut problems);
    eprintln!("{} trees, {} rebuilt", tally.ran, tally.rebuilt);
    problems.check(tally.rebuilt * 2 >= tally.ran, || {
        format!("only {} of {} trees were rebuilt, so the comparison says little", tally.rebuilt, tally.ran)
    });
    problems.finish();
}

#[test]
fn inverter_pairs_match_exhaustive_search() {
    let mut problems = Problems::default();
    let tally = compare("inverters", &WITH_INVERTERS, CASES / 2, 0x2545_f491_4f6c_dd1d, &mut problems);
    eprintln!("{} trees, {} rebuilt, {} best with inverters", tally.ran, tally.rebuilt, tally.inverted);
    problems.check(tally.inverted > 0, || "no case needs inverters, so the comparison says little".to_string());
    problems.finish();
}
