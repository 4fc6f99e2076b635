// ----------------------------------------------------------------------------
// tree.rs : repeater trees rebuilt by low-power buffer insertion
// ----------------------------------------------------------------------------

use std::collections::{HashMap, HashSet};
use std::sync::atomic::{AtomicUsize, Ordering};
use std::sync::Mutex;
use std::time::Instant;

use crate::estimate::{
    eval_arc, lookup, Check, Delta, Effect, Electric, Estimator, Rc, FAST, SLOW,
};
use crate::floors::{EndFloor, Floors, SPEND_MARGIN, TOLERANCE};
use crate::graph::{is_live, EdgeKind, Graph};
use crate::model::{Arc, ArcKind, CellKind, Corner, Edit, EditLine, PinDir, SceneTiming, Sense};
use crate::protect::{Decline, Patterns, Protection, Role};

const NONE: usize = usize::MAX;

// 10-90 ramp of a step through an RC line, as in the estimate
const LN9: f64 = 2.197_224_577;

// Wire capacitance per micrometre, used for lengths only where a net has no
// routed length in the design dump.
const CAP_PER_UM: f64 = 0.2;

// Most points of a required-time function
const MAX_POINTS: usize = 8;

// Signal edges, indexed by the edge at a pin
const RISE: usize = 0;
const FALL: usize = 1;
const EDGES: [usize; 2] = [RISE, FALL];

// ============================================================================
// Settings and interface
// ============================================================================

#[derive(Clone, Debug)]
pub struct TreeSettings {
    pub pitch: f64,           // um between candidate sites, doubled as needed
    pub max_sinks: usize,     // sinks of a tree solved whole
    pub max_sites: usize,     // candidate sites of a tree solved whole
    pub bin_fraction: f64,    // leakage bin as a fraction of the tree's repeater leakage
    pub bin_floor: f64,       // smallest leakage bin, nW
    pub slew_noise: f64,      // measured reroute noise, ps
    pub cap_noise: f64,       // measured reroute noise, fF
    pub join_slew: f64,       // relative slew noise of a net laid anew
    pub retimed: usize,       // root solutions timed again before a subtree is left as it is
    pub max_solutions: usize, // solutions kept at a node before dominance is coarsened
    pub exact: bool,          // dominance without tolerances
    pub threads: usize,       // trees solved side by side
}

impl Default for TreeSettings {
    fn default() -> TreeSettings {
        TreeSettings {
            pitch: 5.0,
            max_sinks: 64,
            max_sites: 32,
            bin_fraction: 0.01,
            bin_floor: 0.01,
            slew_noise: 0.0,
            cap_noise: 0.0,
            join_slew: 0.0,
            retimed: 16,
            max_solutions: 400,
            exact: false,
            threads: 3,
        }
    }
}

// Least setup and hold headroom of a pin over every scene, ps; infinite
// where the pin has no check of that kind.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct Headroom {
    pub setup: f64,
    pub hold: f64,
}

impl Headroom {
    pub const OPEN: Headroom = Headroom {
        setup: f64::INFINITY,
        hold: f64::INFINITY,
    };
}

pub struct TreeContext<'a> {
    pub estimator: &'a Estimator<'a>,
    pub protection: &'a Protection,
    pub roles: &'a [Role],
    pub patterns: &'a Patterns,
    // by design pin index
    pub headroom: &'a [Headroom],
    // timer views whose max_slew and max_cap limits apply
    pub timings: &'a [&'a SceneTiming],
    pub settings: TreeSettings,
    // driver pins of the trees to solve; every tree when None
    pub drivers: Option<&'a HashSet<String>>,
}

#[derive(Clone, Debug)]
pub struct RebuiltTree {
    pub group: u32,
    pub label: String,
    pub lines: Vec<EditLine>,
    pub effect: Effect,
    pub leakage_before: f64,
    pub leakage_after: f64,
    pub area_before: f64,
    pub area_after: f64,
    pub cells_before: usize,
    pub cells_after: usize,
}

#[derive(Clone, Debug, Default)]
pub struct TreeStats {
    pub trees: usize,
    pub rebuilt: usize,
    pub subtrees: usize,
    pub subtrees_solved: usize,
    pub sinks: usize,
    pub sites: usize,
    pub largest_set: usize,
    pub coarsened: usize,
    pub leakage_saved: f64,
    pub area_saved: f64,
    pub seconds: f64,
}

#[derive(Clone, Debug, Default)]
pub struct TreeResult {
    pub trees: Vec<RebuiltTree>,
    pub edits: Vec<EditLine>,
    pub declines: Vec<Decline>,
    pub stats: TreeStats,
}

// ============================================================================
// Headroom
// ============================================================================

// Headroom of every pin: its slack less the highest spending floor among
// the endpoints in its fan-out cone, least over the scenes, never below
// zero. `timings` follow the order of the floors.
pub fn headrooms(graph: &Graph, floors: &Floors, timings: &[&SceneTiming]) -> Vec<Headroom> {
    let setup = least_room(graph, floors, timings, false, |f| f.setup_spend);
    let hold = least_room(graph, floors, timings, true, |f| f.hold_spend);
    setup
        .into_iter()
        .zip(hold)
        .map(|(setup, hold)| Headroom {
            setup: setup.max(0.0),
            hold: hold.max(0.0),
        })
        .collect()
}

// A pin's slack less the highest floor among the endpoints in its fan-out
// cone, least over the scenes; infinite where no floor applies.
fn least_room(
    graph: &Graph,
    floors: &Floors,
    timings: &[&SceneTiming],
    hold: bool,
    floor_of: impl Fn(&EndFloor) -> Option<f64>,
) -> Vec<f64> {
    let n = graph.names.len();
    let mut result = vec![f64::INFINITY; n];
    for (s, scene) in floors.scenes.iter().enumerate() {
        let Some(timing) = timings.get(s) else {
            continue;
        };
        let mut highest = vec![f64::NEG_INFINITY; n];
        for (pin, floor) in &scene.endpoints {
            if let (Some(p), Some(v)) = (graph.pin(pin), floor_of(floor)) {
                highest[p] = highest[p].max(v);
            }
        }
        for &v in graph.order.iter().rev() {
            for e in graph.live_fanout(v) {
                if e.kind != EdgeKind::Launch {
                    highest[v] = highest[v].max(highest[e.to]);
                }
            }
        }
        for (p, name) in graph.names.iter().enumerate() {
            let slack = timing
                .pins
                .get(name)
                .and_then(|t| if hold { t.hold_slack } else { t.setup_slack });
            let (Some(slack), true) = (slack, highest[p].is_finite()) else {
                continue;
            };
            result[p] = result[p].min(slack - highest[p]);
        }
    }
    result
}

// ============================================================================
// Cell models
// ============================================================================

#[derive(Clone, Debug)]
struct Cell {
    master: usize,
    name: String,
    input: String,
    output: String,
    inverter: bool,
    cap: [f64; 2],
    leakage: f64,
    area: f64,
    max_cap: Option<f64>,
    max_slew: Option<f64>,
    arc: [Arc; 2],
    min_slew: f64,
}

impl Cell {
    fn from_master(est: &Estimator, master: usize) -> Option<Cell> {
        let m = &est.lib.masters[master];
        let inverter = match m.kind {
            CellKind::Buffer => false,
            CellKind::Inverter => true,
            _ => return None,
        };
        let slow = m.views.get(&Corner::Slow)?;
        let fast = m.views.get(&Corner::Fast).unwrap_or(slow);
        let mut inputs = slow.pins.iter().filter(|p| p.dir == PinDir::Input);
        let input = inputs.next()?;
        if inputs.next().is_some() {
            return None;
        }
        let mut outputs = slow.pins.iter().filter(|p| p.dir == PinDir::Output);
        let output = outputs.next()?;
        if outputs.next().is_some() {
            return None;
        }
        let pick = |view: &crate::model::MasterView| {
            view.arcs
                .iter()
                .find(|a| {
                    a.kind == ArcKind::Combinational && a.from == input.name && a.to == output.name
                })
                .cloned()
        };
        let arc_slow = pick(slow)?;
        let arc_fast = pick(fast).unwrap_or_else(|| arc_slow.clone());
        let fast_cap = fast
            .pins
            .iter()
            .find(|p| p.name == input.name)
            .map(|p| p.cap)
            .unwrap_or(input.cap);
        let min_slew = [&arc_slow.rise_delay, &arc_slow.fall_delay]
            .iter()
            .filter_map(|t| t.index1.first().copied())
            .fold(f64::INFINITY, f64::min);
        Some(Cell {
            master,
            name: m.name.clone(),
            input: input.name.clone(),
            output: output.name.clone(),
            inverter,
            cap: [input.cap, fast_cap],
            leakage: est.leakage(master),
            area: m.area,
            max_cap: output.max_cap,
            max_slew: input.max_slew,
            arc: [arc_slow, arc_fast],
            min_slew: if min_slew.is_finite() { min_slew } else { 0.0 },
        })
    }

    // late delay and slew
    fn late(&self, corner: usize, slew: f64, load: f64) -> (f64, f64) {
        match eval_arc(&self.arc[corner], slew, load) {
            Some(v) => (v.late, v.slew_late),
            None => (0.0, slew),
        }
    }

    // Input edge that makes output edge `edge`
    fn input_edge(&self, edge: usize) -> usize {
        if self.inverter {
            1 - edge
        } else {
            edge
        }
    }

    // Delay and slew of output edge `edge` for its input edge at `slew`.
    fn edge(&self, corner: usize, edge: usize, slew: f64, load: f64) -> (f64, f64) {
        arc_edge(&self.arc[corner], edge, slew, load).unwrap_or((0.0, slew))
    }

    // Arrival and slew of both output edges from those of both input edges
    fn through(
        &self,
        corner: usize,
        arr: [f64; 2],
        slew: [f64; 2],
        load: f64,
    ) -> ([f64; 2], [f64; 2]) {
        let mut out = ([0.0; 2], [0.0; 2]);
        for e in EDGES {
            let from = self.input_edge(e);
            let (d, x) = self.edge(corner, e, slew[from], load);
            out.0[e] = arr[from] + d;
            out.1[e] = x;
        }
        out
    }

    // Early arrival of both output edges, each cell at its least slew
    fn through_least(&self, early: [f64; 2], load: f64) -> [f64; 2] {
        let mut out = [0.0; 2];
        for e in EDGES {
            out[e] = early[self.input_edge(e)] + self.edge(SLOW, e, self.min_slew, load).0;
        }
        out
    }

    // Input slew breakpoints of its slow tables
    fn slews(&self) -> Vec<f64> {
        let arc = &self.arc[SLOW];
        breakpoints(
            [
                &arc.rise_delay,
                &arc.fall_delay,
                &arc.rise_slew,
                &arc.fall_slew,
            ]
            .into_iter()
            .map(|t| &t.index1),
        )
    }

    // Steepest rise of the least delay with load, over the table.
    fn least_slope(&self) -> f64 {
        table_slope(&[&self.arc[SLOW].rise_delay, &self.arc[SLOW].fall_delay])
    }
}

// Steepest rise along the load index in the first (least slew) row.
fn table_slope(tables: &[&crate::model::Table]) -> f64 {
    let mut steepest = 0.0f64;
    for table in tables {
        let loads = &table.index2;
        for j in 1..loads.len() {
            let span = loads[j] - loads[j - 1];
            if span > 0.0 && j < table.values.len() {
                steepest = steepest.max((table.values[j] - table.values[j - 1]) / span);
            }
        }
    }
    steepest
}

// Delay and slew of one output edge of an arc; a missing table of one edge
// is taken from the other, as in the estimate.
fn arc_edge(arc: &Arc, edge: usize, slew: f64, load: f64) -> Option<(f64, f64)> {
    let (delay, other, ramp, other_ramp) = if edge == RISE {
        (
            &arc.rise_delay,
            &arc.fall_delay,
            &arc.rise_slew,
            &arc.fall_slew,
        )
    } else {
        (
            &arc.fall_delay,
            &arc.rise_delay,
            &arc.fall_slew,
            &arc.rise_slew,
        )
    };
    let d = lookup(delay, slew, load).or_else(|| lookup(other, slew, load))?;
    let x = lookup(ramp, slew, load)
        .or_else(|| lookup(other_ramp, slew, load))
        .unwrap_or(slew);
    Some((d, x))
}

// Buffers and inverters that may be chosen, cut to those that no other one
// beats in delay, input capacitance and leakage; area, output slew and the
// capacitance limit must be no worse as well.
struct Cells {
    list: Vec<Cell>,
    by_master: HashMap<usize, usize>,
    buffers: Vec<usize>,
    inverters: Vec<usize>,
}

const GRID_SLEW: [f64; 7] = [5.0, 10.0, 20.0, 40.0, 80.0, 160.0, 320.0];
const GRID_LOAD: [f64; 8] = [0.5, 1.0, 2.0, 4.0, 8.0, 16.0, 32.0, 64.0];

fn beats(a: &Cell, b: &Cell) -> bool {
    if a.cap[SLOW] > b.cap[SLOW] + 1e-12
        || a.leakage > b.leakage + 1e-12
        || a.area > b.area + 1e-12
        || a.max_cap.unwrap_or(f64::INFINITY) < b.max_cap.unwrap_or(f64::INFINITY) - 1e-12
    {
        return false;
    }
    for &s in &GRID_SLEW {
        for &c in &GRID_LOAD {
            let (da, sa) = a.late(SLOW, s, c);
            let (db, sb) = b.late(SLOW, s, c);
            if da > db + 1e-9 || sa > sb + 1e-9 {
                return false;
            }
        }
    }
    true
}

impl Cells {
    fn new(est: &Estimator, patterns: &Patterns) -> Cells {
        // usable buffers and inverters
        let mut candidates: Vec<Cell> = Vec::new();
        for (m, master) in est.lib.masters.iter().enumerate() {
            if master.dont_use || patterns.dont_use(&master.name) {
                continue;
            }
            if let Some(cell) = Cell::from_master(est, m) {
                candidates.push(cell);
            }
        }
        let mut cells = Cells {
            list: Vec::new(),
            by_master: HashMap::new(),
            buffers: Vec::new(),
            inverters: Vec::new(),
        };
        // undominated ones
        let n = candidates.len();
        for i in 0..n {
            let a = &candidates[i];
            let beaten = (0..n).any(|j| {
                let b = &candidates[j];
                j != i && b.inverter == a.inverter && beats(b, a) && (!beats(a, b) || j < i)
            });
            if beaten {
                continue;
            }
            let index = cells.add(a.clone());
            if a.inverter {
                cells.inverters.push(index);
            } else {
                cells.buffers.push(index);
            }
        }
        cells
    }

    fn add(&mut self, cell: Cell) -> usize {
        if let Some(&index) = self.by_master.get(&cell.master) {
            return index;
        }
        let index = self.list.len();
        self.by_master.insert(cell.master, index);
        self.list.push(cell);
        index
    }

    // A present master is always a choice at its own site, pruned or not.
    fn present(&mut self, est: &Estimator, master: usize) -> Option<usize> {
        if let Some(&index) = self.by_master.get(&master) {
            return Some(index);
        }
        Cell::from_master(est, master).map(|cell| self.add(cell))
    }
}

// ============================================================================
// Tree extraction
// ============================================================================

#[derive(Clone, Debug)]
struct Member {
    inst: usize,
    input: usize,
    output: usize,
    inverter: bool,
}

#[derive(Clone, Debug)]
struct Stage {
    pin: usize,
    net: usize,
    member: Option<Member>,
    parent: usize,
    children: Vec<usize>,
    sinks: Vec<usize>,
}

// A buffer, or an inverter of a pair, that the tree may rebuild.
fn member_of(ctx: &TreeContext, inst: usize) -> Option<Member> {
    let est = ctx.estimator;
    let design = est.design;
    if !is_live(design, inst) || !ctx.protection.free(inst) {
        return None;
    }
    if matches!(ctx.roles.get(inst), Some(Role::Hold | Role::PortBuffer)) {
        return None;
    }
    let master = est.masters.get(inst).copied().flatten()?;
    let inverter = match est.lib.masters[master].kind {
        CellKind::Buffer => false,
        CellKind::Inverter => true,
        _ => return None,
    };
    let (input, output) = est.buffer_pins(inst)?;
    for net in [design.pin_net[input], design.pin_net[output]] {
        if !ctx.protection.net_free(net) || design.nets[net].has_port {
            return None;
        }
    }
    if est.graph.driver[design.pin_net[output]] != Some(output) {
        return None;
    }
    Some(Member {
        inst,
        input,
        output,
        inverter,
    })
}

fn members(ctx: &TreeContext) -> Vec<Option<Member>> {
    let est = ctx.estimator;
    let design = est.design;
    let basic: Vec<Option<Member>> = (0..design.instances.len())
        .map(|inst| member_of(ctx, inst))
        .collect();

    // an inverter whose output net drives only inverters, and those inverters
    let drives_inverters = |m: &Member| {
        let sinks = &est.graph.sinks[design.pin_net[m.output]];
        !sinks.is_empty()
            && sinks.iter().all(|&p| {
                design.pins[p]
                    .inst
                    .and_then(|i| basic[i].as_ref())
                    .is_some_and(|other| other.inverter && other.input == p)
            })
    };
    let first: Vec<bool> = basic
        .iter()
        .map(|m| {
            m.as_ref()
                .is_some_and(|m| m.inverter && drives_inverters(m))
        })
        .collect();
    basic
        .iter()
        .map(|m| {
            let m = m.as_ref()?;
            if !m.inverter {
                return Some(m.clone());
            }
            let upstream = est.graph.driver[design.pin_net[m.input]]
                .and_then(|d| design.pins[d].inst)
                .is_some_and(|d| first[d]);
            (first[m.inst] || upstream).then(|| m.clone())
        })
        .collect()
}

// Every driver pin that is not a repeater and reaches at least one.
fn find_trees(ctx: &TreeContext) -> Vec<Vec<Stage>> {
    let est = ctx.estimator;
    let design = est.design;
    let members = members(ctx);
    let mut trees = Vec::new();
    for pin in 0..design.pins.len() {
        let reference = &design.pins[pin];
        let Some(inst) = reference.inst else { continue };
        if reference.dir != PinDir::Output || !is_live(design, inst) || members[inst].is_some() {
            continue;
        }
        let Some(net) = design.net_of(pin) else {
            continue;
        };
        if est.graph.driver.get(net) != Some(&Some(pin))
            || !ctx.protection.net_free(net)
            || design.nets[net].has_port
        {
            continue;
        }
        if ctx
            .drivers
            .is_some_and(|only| !only.contains(&est.graph.names[pin]))
        {
            continue;
        }
        // stages reached through repeaters
        let mut stages = vec![Stage {
            pin,
            net,
            member: None,
            parent: NONE,
            children: Vec::new(),
            sinks: Vec::new(),
        }];
        let mut next = 0;
        while next < stages.len() {
            let net = stages[next].net;
            for &sink in &est.graph.sinks[net] {
                let member = design.pins[sink]
                    .inst
                    .and_then(|i| members[i].as_ref())
                    .filter(|m| m.input == sink);
                match member {
                    Some(m) => {
                        let index = stages.len();
                        stages[next].children.push(index);
                        stages.push(Stage {
                            pin: m.output,
                            net: design.pin_net[m.output],
                            member: Some(m.clone()),
                            parent: next,
                            children: Vec::new(),
                            sinks: Vec::new(),
                        });
                    }
                    None => stages[next].sinks.push(sink),
                }
            }
            next += 1;
        }
        if stages.len() > 1 {
            trees.push(stages);
        }
    }
    trees
}

// ============================================================================
// Route of a tree
// ============================================================================

#[derive(Clone, Copy, Debug, PartialEq)]
enum SiteKind {
    Pitch,
    Member(usize),
}

#[derive(Clone, Debug)]
struct Site {
    node: usize,
    kind: SiteKind,
    region: usize,
    cut: bool,
    fixed: bool,
    options: Vec<usize>,
    present: Option<usize>,
}

// The tree's route as one RC tree rooted at the driver pin: the nets'
// extracted RC joined at each repeater through a site node with no wire.
#[derive(Clone, Debug, Default)]
struct Fine {
    parent: Vec<usize>,
    children: Vec<Vec<usize>>,
    r: Vec<[f64; 2]>,
    cap: Vec<[f64; 2]>,
    len: Vec<f64>,
    pos: Vec<(f64, f64)>,
    pins: Vec<Vec<usize>>,
    site: Vec<usize>,
    stage: Vec<usize>,
}

impl Fine {
    fn push(&mut self, parent: usize, r: [f64; 2], cap: [f64; 2], len: f64, stage: usize) -> usize {
        let v = self.parent.len();
        self.parent.push(parent);
        self.children.push(Vec::new());
        self.r.push(r);
        self.cap.push(cap);
        self.len.push(len);
        self.pos.push((0.0, 0.0));
        self.pins.push(Vec::new());
        self.site.push(NONE);
        self.stage.push(stage);
        if parent != NONE {
            self.children[parent].push(v);
        }
        v
    }

    // A new node on the wire into `v`, at fraction t from its parent.
    fn split(&mut self, v: usize, t: f64) -> usize {
        let p = self.parent[v];
        let r = self.r[v];
        let len = self.len[v];
        let s = self.parent.len();
        self.parent.push(p);
        self.children.push(vec![v]);
        self.r.push([r[0] * t, r[1] * t]);
        self.cap.push([0.0, 0.0]);
        self.len.push(len * t);
        let (a, b) = (self.pos[p], self.pos[v]);
        self.pos
            .push((a.0 + (b.0 - a.0) * t, a.1 + (b.1 - a.1) * t));
        self.pins.push(Vec::new());
        self.site.push(NONE);
        self.stage.push(self.stage[v]);
        for c in self.children[p].iter_mut() {
            if *c == v {
                *c = s;
            }
        }
        self.parent[v] = s;
        self.r[v] = [r[0] * (1.0 - t), r[1] * (1.0 - t)];
        self.len[v] = len * (1.0 - t);
        s
    }

    fn preorder(&self, root: usize, stop: &dyn Fn(usize) -> bool) -> Vec<usize> {
        let mut order = Vec::new();
        let mut stack = vec![root];
        while let Some(v) = stack.pop() {
            order.push(v);
            if v != root && stop(v) {
                continue;
            }
            for &c in self.children[v].iter().rev() {
                stack.push(c);
            }
        }
        order
    }
}

fn parasitics(est: &Estimator, corner: usize, net: usize) -> Option<Rc> {
    let name = &est.design.nets[net].name;
    if let Some(rc) = est.overlay.and_then(|o| o[corner].nets.get(name)) {
        return Some(rc.clone());
    }
    est.routes[corner].nets.get(name).cloned()
}

fn same_shape(a: &Rc, b: &Rc) -> bool {
    a.cap.len() == b.cap.len()
        && a.res.len() == b.res.len()
        && a.res
            .iter()
            .zip(&b.res)
            .all(|(x, y)| x.0 == y.0 && x.1 == y.1)
}

fn center(est: &Estimator, inst: usize) -> (f64, f64) {
    let i = &est.design.instances[inst];
    (
        i.x as f64 + i.width as f64 / 2.0,
        i.y as f64 + i.height as f64 / 2.0,
    )
}

fn build_route(est: &Estimator, stages: &[Stage]) -> Result<(Fine, Vec<Site>), String> {
    let design = est.design;
    let names = &est.graph.names;

    // nets of the stages, slow and fast
    let mut rcs: Vec<[Rc; 2]> = Vec::new();
    for stage in stages {
        let net = &design.nets[stage.net].name;
        let slow = parasitics(est, SLOW, stage.net)
            .ok_or_else(|| format!("net {} has no parasitics", net))?;
        let fast = match parasitics(est, FAST, stage.net) {
            Some(fast) if same_shape(&slow, &fast) => fast,
            Some(fast) => {
                let sum_r = |rc: &Rc| rc.res.iter().map(|e| e.2).sum::<f64>();
                let ratio = |a: f64, b: f64| if b > 0.0 { a / b } else { 1.0 };
                let scale_r = ratio(sum_r(&fast), sum_r(&slow));
                let scale_c = ratio(fast.wire_cap(), slow.wire_cap());
                Rc {
                    cap: slow.cap.iter().map(|c| c * scale_c).collect(),
                    res: slow
                        .res
                        .iter()
                        .map(|&(a, b, r)| (a, b, r * scale_r))
                        .collect(),
                    pins: slow.pins.clone(),
                }
            }
            None => slow.clone(),
        };
        rcs.push([slow, fast]);
    }

    // joined graph: every net's nodes, then one junction node per repeater
    let mut offset = Vec::with_capacity(stages.len());
    let mut count = 0;
    for rc in &rcs {
        offset.push(count);
        count += rc[0].cap.len();
    }
    let junction = |s: usize| count + s - 1;
    let total = count + stages.len() - 1;
    let mut cap = vec![[0.0; 2]; total];
    let mut owner = vec![0usize; total];
    let mut adjacent: Vec<Vec<(usize, [f64; 2])>> = vec![Vec::new(); total];
    for (s, rc) in rcs.iter().enumerate() {
        for (i, c) in rc[0].cap.iter().enumerate() {
            cap[offset[s] + i] = [*c, rc[1].cap[i]];
            owner[offset[s] + i] = s;
        }
        for (k, &(a, b, r)) in rc[0].res.iter().enumerate() {
            if a >= rc[0].cap.len() || b >= rc[0].cap.len() || a == b {
                continue;
            }
            let rs = [r, rc[1].res[k].2];
            adjacent[offset[s] + a].push((offset[s] + b, rs));
            adjacent[offset[s] + b].push((offset[s] + a, rs));
        }
    }
    let node_of = |s: usize, pin: usize| -> Result<usize, String> {
        rcs[s][0]
            .node_of(&names[pin])
            .map(|n| offset[s] + n)
            .ok_or_else(|| {
                format!(
                    "pin {} has no node in the parasitics of net {}",
                    names[pin], design.nets[stages[s].net].name
                )
            })
    };
    // pins and junctions
    let mut sink_node: Vec<(usize, usize)> = Vec::new();
    let mut fixed_pos: HashMap<usize, (f64, f64)> = HashMap::new();
    let root = node_of(0, stages[0].pin)?;
    if let Some(i) = design.pins[stages[0].pin].inst {
        fixed_pos.insert(root, center(est, i));
    }
    for (s, stage) in stages.iter().enumerate() {
        for &pin in &stage.sinks {
            let n = node_of(s, pin)?;
            sink_node.push((pin, n));
            if let Some(i) = design.pins[pin].inst {
                fixed_pos.insert(n, center(est, i));
            }
        }
        if let Some(m) = &stage.member {
            let upper = node_of(stage.parent, m.input)?;
            let lower = node_of(s, m.output)?;
            let j = junction(s);
            owner[j] = s;
            adjacent[upper].push((j, [0.0; 2]));
            adjacent[j].push((upper, [0.0; 2]));
            adjacent[j].push((lower, [0.0; 2]));
            adjacent[lower].push((j, [0.0; 2]));
            let at = center(est, m.inst);
            for n in [upper, j, lower] {
                fixed_pos.insert(n, at);
            }
        }
    }

    // spanning tree from the driver; a resistor that closes a loop is left out
    let mut parent = vec![NONE; total];
    let mut edge = vec![[0.0; 2]; total];
    let mut seen = vec![false; total];
    let mut order = vec![root];
    seen[root] = true;
    let mut k = 0;
    while k < order.len() {
        let v = order[k];
        k += 1;
        for &(w, r) in &adjacent[v] {
            if !seen[w] {
                seen[w] = true;
                parent[w] = v;
                edge[w] = r;
                order.push(w);
            }
        }
    }
    for &(pin, n) in &sink_node {
        if !seen[n] {
            return Err(format!("pin {} is not reached from the driver", names[pin]));
        }
    }
    for s in 1..stages.len() {
        if !seen[junction(s)] {
            return Err(format!(
                "repeater {} is not reached from the driver",
                design.instances[stages[s].member.as_ref().unwrap().inst].name
            ));
        }
    }
    // caps no resistor reaches
    let mut floating = [0.0; 2];
    for v in 0..total {
        if !seen[v] {
            floating[0] += cap[v][0];
            floating[1] += cap[v][1];
        }
    }

    // renumbered in breadth-first order
    let mut index = vec![NONE; total];
    let mut fine = Fine::default();
    for &v in &order {
        let p = if parent[v] == NONE {
            NONE
        } else {
            index[parent[v]]
        };
        index[v] = fine.push(p, edge[v], cap[v], 0.0, owner[v]);
    }
    fine.cap[0][0] += floating[0];
    fine.cap[0][1] += floating[1];
    for &(pin, n) in &sink_node {
        fine.pins[index[n]].push(pin);
    }
    let mut sites = Vec::new();
    for s in 1..stages.len() {
        let v = index[junction(s)];
        fine.site[v] = sites.len();
        sites.push(Site {
            node: v,
            kind: SiteKind::Member(s),
            region: 0,
            cut: false,
            fixed: stages[s].member.as_ref().unwrap().inverter,
            options: Vec::new(),
            present: None,
        });
    }

    // lengths: each net's routed length shared out by the wire cap at the
    // ends of each resistor
    let n = fine.parent.len();
    let mut degree = vec![0usize; n];
    for v in 1..n {
        let p = fine.parent[v];
        if fine.stage[p] == fine.stage[v] && fine.site[v] == NONE && fine.site[p] == NONE {
            degree[v] += 1;
            degree[p] += 1;
        }
    }
    let mut weight = vec![0.0; n];
    let mut net_weight = vec![0.0; stages.len()];
    let mut net_res = vec![0.0; stages.len()];
    for v in 1..n {
        let p = fine.parent[v];
        if fine.stage[p] != fine.stage[v] || fine.site[v] != NONE || fine.site[p] != NONE {
            continue;
        }
        weight[v] =
            fine.cap[v][0] / degree[v].max(1) as f64 + fine.cap[p][0] / degree[p].max(1) as f64;
        net_weight[fine.stage[v]] += weight[v];
        net_res[fine.stage[v]] += fine.r[v][0];
    }
    let dbu = design.dbu.max(1) as f64;
    for v in 1..n {
        let p = fine.parent[v];
        if fine.stage[p] != fine.stage[v] || fine.site[v] != NONE || fine.site[p] != NONE {
            continue;
        }
        let s = fine.stage[v];
        let routed = design.nets[stages[s].net].wire_dbu as f64 / dbu;
        let (share, whole) = if net_weight[s] > 0.0 {
            (weight[v], net_weight[s])
        } else {
            (fine.r[v][0], net_res[s])
        };
        fine.len[v] = if routed > 0.0 && whole > 0.0 {
            routed * share / whole
        } else {
            weight[v] / CAP_PER_UM
        };
    }

    // positions: pins where their cells stand, the rest spread along the
    // wires in proportion to length
    let mut fixed = vec![false; n];
    for (&v, &at) in &fixed_pos {
        if index[v] != NONE {
            fixed[index[v]] = true;
            fine.pos[index[v]] = at;
        }
    }
    let weight_of = |v: usize| 1.0 / fine.len[v].max(1e-3);
    let mut alpha = vec![0.0; n];
    let mut beta = vec![(0.0, 0.0); n];
    for v in (0..n).rev() {
        if fixed[v] {
            continue;
        }
        let mut denominator = if fine.parent[v] == NONE {
            0.0
        } else {
            weight_of(v)
        };
        let mut sum = (0.0, 0.0);
        for &c in &fine.children[v] {
            let w = weight_of(c);
            denominator += w;
            if fixed[c] {
                sum.0 += w * fine.pos[c].0;
                sum.1 += w * fine.pos[c].1;
            } else {
                denominator -= w * alpha[c];
                sum.0 += w * beta[c].0;
                sum.1 += w * beta[c].1;
            }
        }
        if denominator.abs() < 1e-12 {
            alpha[v] = 1.0;
            continue;
        }
        alpha[v] = if fine.parent[v] == NONE {
            0.0
        } else {
            weight_of(v) / denominator
        };
        beta[v] = (sum.0 / denominator, sum.1 / denominator);
    }
    for v in 0..n {
        if fixed[v] {
            continue;
        }
        let p = fine.parent[v];
        let base = if p == NONE { (0.0, 0.0) } else { fine.pos[p] };
        fine.pos[v] = (alpha[v] * base.0 + beta[v].0, alpha[v] * base.1 + beta[v].1);
    }
    Ok((fine, sites))
}

// ============================================================================
// Subtrees
// ============================================================================

#[derive(Clone, Debug, Default)]
struct Region {
    stage: usize,
    root: usize,
    nodes: Vec<usize>,
    sites: Vec<usize>,
    cuts: Vec<usize>,
    sinks: Vec<usize>,
    too_big: bool,
}

// Stages where a larger tree is cut, deepest first, so that every piece
// has at most the sinks and repeater sites that are solved whole. A piece
// that stays too large even with all its repeaters cut is marked.
fn cut_stages(stages: &[Stage], settings: &TreeSettings) -> (Vec<bool>, Vec<bool>) {
    let n = stages.len();
    let mut sinks = vec![0usize; n];
    let mut sites = vec![0usize; n];
    let mut cut = vec![false; n];
    let mut big = vec![false; n];
    for s in (0..n).rev() {
        loop {
            let mut total_sinks = stages[s].sinks.len();
            let mut total_sites = 0;
            for &c in &stages[s].children {
                if cut[c] {
                    total_sinks += 1;
                } else {
                    total_sinks += sinks[c];
                    total_sites += sites[c] + 1;
                }
            }
            sinks[s] = total_sinks;
            sites[s] = total_sites;
            if total_sinks <= settings.max_sinks && total_sites <= settings.max_sites {
                break;
            }
            let largest = stages[s]
                .children
                .iter()
                .copied()
                .filter(|&c| !cut[c])
                .max_by_key(|&c| (sinks[c], sites[c], std::cmp::Reverse(c)));
            match largest {
                Some(c) => cut[c] = true,
                None => {
                    big[s] = true;
                    break;
                }
            }
        }
    }
    (cut, big)
}

// Points along the route at the pitch, measured from the subtree's root.
fn pitch_points(fine: &Fine, nodes: &[usize], pitch: f64) -> Vec<(usize, Vec<f64>)> {
    let mut dist: HashMap<usize, f64> = HashMap::new();
    let mut points = Vec::new();
    for (k, &v) in nodes.iter().enumerate() {
        if k == 0 {
            dist.insert(v, 0.0);
            continue;
        }
        let p = fine.parent[v];
        let start = dist.get(&p).copied().unwrap_or(0.0);
        let len = fine.len[v];
        dist.insert(v, start + len);
        if len <= 0.0 || fine.site[v] != NONE || fine.site[p] != NONE {
            continue;
        }
        // A point on the node below is placed just above it, since a site
        // needs a node of its own.
        let mut at = Vec::new();
        let mut step = ((start + 1e-9) / pitch).floor() + 1.0;
        while step * pitch <= start + len + 1e-9 {
            at.push(((step * pitch - start) / len).clamp(1e-9, 1.0 - 1e-6));
            step += 1.0;
        }
        if !at.is_empty() {
            points.push((v, at));
        }
    }
    points
}

// ============================================================================
// Driver and sink models
// ============================================================================

// The tree's driver: every arc into its output pin, at its present input
// slews.
struct Driver {
    arcs: Vec<([Arc; 2], [f64; 2], f64)>,
    slew: [f64; 2],
}

impl Driver {
    fn new(est: &Estimator, pin: usize) -> Driver {
        let design = est.design;
        let mut arcs = Vec::new();
        let slew = [est.corners[SLOW].slew[pin], est.corners[FAST].slew[pin]];
        let (Some(inst), Some(Some(m))) = (
            design.pins[pin].inst,
            design.pins[pin].inst.map(|i| est.masters[i]),
        ) else {
            return Driver { arcs, slew };
        };
        let master = &est.lib.masters[m];
        let Some(slow) = master.views.get(&Corner::Slow) else {
            return Driver { arcs, slew };
        };
        let fast = master.views.get(&Corner::Fast).unwrap_or(slow);
        let name = &design.pins[pin].pin;
        for arc in &slow.arcs {
            if &arc.to != name
                || !matches!(arc.kind, ArcKind::Combinational | ArcKind::ClockToOutput)
            {
                continue;
            }
            let Some(from) = est.graph.inst_pin(design, inst, &arc.from) else {
                continue;
            };
            let twin = fast
                .arcs
                .iter()
                .find(|a| a.from == arc.from && a.to == arc.to && a.kind == arc.kind)
                .unwrap_or(arc);
            let least = [&arc.rise_delay, &arc.fall_delay]
                .iter()
                .filter_map(|t| t.index1.first().copied())
                .fold(f64::INFINITY, f64::min);
            arcs.push((
                [arc.clone(), twin.clone()],
                [est.corners[SLOW].slew[from], est.corners[FAST].slew[from]],
                if least.is_finite() { least } else { 0.0 },
            ));
        }
        Driver { arcs, slew }
    }

    // Latest arrival and slew of each output edge, over every arc at its
    // present input slew
    fn late_edges(&self, corner: usize, load: f64) -> ([f64; 2], [f64; 2]) {
        let mut delay = [f64::NEG_INFINITY; 2];
        let mut slew = [f64::NEG_INFINITY; 2];
        for (arc, input, _) in &self.arcs {
            for e in EDGES {
                if let Some((d, x)) = arc_edge(&arc[corner], e, input[corner], load) {
                    delay[e] = delay[e].max(d);
                    slew[e] = slew[e].max(x);
                }
            }
        }
        for e in EDGES {
            if !delay[e].is_finite() {
                delay[e] = 0.0;
                slew[e] = self.slew[corner];
            }
        }
        (delay, slew)
    }

    // Earliest delay of each output edge, over every arc at its present
    // input slew, or with `least` at the smallest slew of its tables
    fn early_edges(&self, corner: usize, load: f64, least: bool) -> [f64; 2] {
        let mut delay = [f64::INFINITY; 2];
        for (arc, input, smallest) in &self.arcs {
            let (arc, slew) = if least {
                (&arc[SLOW], *smallest)
            } else {
                (&arc[corner], input[corner])
            };
            for e in EDGES {
                if let Some((d, _)) = arc_edge(arc, e, slew, load) {
                    delay[e] = delay[e].min(d);
                }
            }
        }
        delay.map(|d| if d.is_finite() { d } else { 0.0 })
    }

    fn least_slope(&self) -> f64 {
        self.arcs
            .iter()
            .map(|(arc, _, _)| table_slope(&[&arc[SLOW].rise_delay, &arc[SLOW].fall_delay]))
            .fold(0.0, f64::max)
    }
}

// What a sink's own cell adds after the pin at a given slew: the latest
// arc delay (or setup time) and the earliest arc delay (or the negated hold
// time). Only differences of these are used.
fn sink_cell(est: &Estimator, corner: usize, pin: usize, slew: f64) -> (f64, f64) {
    let design = est.design;
    let reference = &design.pins[pin];
    let (Some(inst), name) = (reference.inst, &reference.pin) else {
        return (0.0, 0.0);
    };
    let Some(m) = est.masters[inst] else {
        return (0.0, 0.0);
    };
    let views = &est.lib.masters[m].views;
    let Some(view) = views
        .get(&crate::estimate::CORNERS[corner])
        .or_else(|| views.get(&Corner::Slow))
    else {
        return (0.0, 0.0);
    };
    let mut late = f64::NEG_INFINITY;
    let mut early = f64::INFINITY;
    for arc in &view.arcs {
        match arc.kind {
            ArcKind::Combinational if &arc.from == name => {
                let Some(out) = est.graph.inst_pin(design, inst, &arc.to) else {
                    continue;
                };
                if let Some(v) = eval_arc(arc, slew, est.corners[corner].load[out]) {
                    late = late.max(v.late);
                    early = early.min(v.early);
                }
            }
            ArcKind::Setup | ArcKind::Hold if &arc.to == name => {
                let clock = est
                    .graph
                    .inst_pin(design, inst, &arc.from)
                    .map(|p| est.corners[corner].slew[p])
                    .unwrap_or(0.0);
                let value = [&arc.rise_delay, &arc.fall_delay]
                    .iter()
                    .filter_map(|t| crate::estimate::lookup(t, clock, slew))
                    .fold(f64::NEG_INFINITY, f64::max);
                if !value.is_finite() {
                    continue;
                }
                if arc.kind == ArcKind::Setup {
                    late = late.max(value);
                } else {
                    early = early.min(-value);
                }
            }
            _ => {}
        }
    }
    (
        if late.is_finite() { late } else { 0.0 },
        if early.is_finite() { early } else { 0.0 },
    )
}

// What a sink's own cell adds after each edge at the pin: the latest arc
// delay that edge starts, or its setup time. Only differences are used.
fn sink_late(est: &Estimator, corner: usize, pin: usize, slew: [f64; 2]) -> [f64; 2] {
    let design = est.design;
    let reference = &design.pins[pin];
    let (Some(inst), name) = (reference.inst, &reference.pin) else {
        return [0.0; 2];
    };
    let Some(m) = est.masters[inst] else {
        return [0.0; 2];
    };
    let views = &est.lib.masters[m].views;
    let Some(view) = views
        .get(&crate::estimate::CORNERS[corner])
        .or_else(|| views.get(&Corner::Slow))
    else {
        return [0.0; 2];
    };
    let mut late = [f64::NEG_INFINITY; 2];
    for arc in &view.arcs {
        match arc.kind {
            ArcKind::Combinational if &arc.from == name => {
                let Some(out) = est.graph.inst_pin(design, inst, &arc.to) else {
                    continue;
                };
                let load = est.corners[corner].load[out];
                for e in EDGES {
                    let outputs: &[usize] = match arc.sense {
                        Sense::Positive => &EDGES[e..=e],
                        Sense::Negative => &EDGES[1 - e..=1 - e],
                        Sense::NonUnate => &EDGES,
                    };
                    for &o in outputs {
                        if let Some((d, _)) = arc_edge(arc, o, slew[e], load) {
                            late[e] = late[e].max(d);
                        }
                    }
                }
            }
            ArcKind::Setup if &arc.to == name => {
                let clock = est
                    .graph
                    .inst_pin(design, inst, &arc.from)
                    .map(|p| est.corners[corner].slew[p])
                    .unwrap_or(0.0);
                for e in EDGES {
                    let table = if e == RISE {
                        &arc.rise_delay
                    } else {
                        &arc.fall_delay
                    };
                    let other = if e == RISE {
                        &arc.fall_delay
                    } else {
                        &arc.rise_delay
                    };
                    if let Some(v) =
                        lookup(table, clock, slew[e]).or_else(|| lookup(other, clock, slew[e]))
                    {
                        late[e] = late[e].max(v);
                    }
                }
            }
            _ => {}
        }
    }
    late.map(|v| if v.is_finite() { v } else { 0.0 })
}

// ============================================================================
// Required-time functions
// ============================================================================

// Latest arrival at a node as a function of the slew arriving there,
// linear between points on [0, dom], the first at 0 and the last at dom,
// and extended past them along the end segments. No point means no limit.
#[derive(Clone, Copy, Debug)]
struct Req {
    s: [f64; MAX_POINTS],
    v: [f64; MAX_POINTS],
    n: u8,
}

impl Req {
    fn free() -> Req {
        Req {
            s: [0.0; MAX_POINTS],
            v: [0.0; MAX_POINTS],
            n: 0,
        }
    }

    #[cfg(test)]
    fn line(a: f64, k: f64, dom: f64) -> Req {
        if !a.is_finite() {
            return Req::free();
        }
        Req::from_points(vec![(0.0, a), (dom, a - k * dom)])
    }

    // From points in order of slew. Points on a straight line go, and past
    // MAX_POINTS the point that costs least is dropped in a way that never
    // raises the function.
    fn from_points(mut points: Vec<(f64, f64)>) -> Req {
        points.dedup_by(|later, earlier| {
            if later.0 - earlier.0 < 1e-9 {
                earlier.1 = earlier.1.min(later.1);
                true
            } else {
                false
            }
        });
        let chord = |p: &[(f64, f64)], i: usize| {
            let (a, b) = (p[i - 1], p[i + 1]);
            a.1 + (b.1 - a.1) * (p[i].0 - a.0) / (b.0 - a.0)
        };
        let mut i = 1;
        while i + 1 < points.len() {
            if (points[i].1 - chord(&points, i)).abs() < 1e-9 {
                points.remove(i);
            } else {
                i += 1;
            }
        }
        while points.len() > MAX_POINTS {
            // (cost, point, neighbour to lower and its new value)
            let mut best = (f64::INFINITY, 0, 0, 0.0);
            for i in 1..points.len() - 1 {
                let c = chord(&points, i);
                let (a, m, b) = (points[i - 1], points[i], points[i + 1]);
                if m.1 >= c {
                    if m.1 - c < best.0 {
                        best = (m.1 - c, i, i, 0.0);
                    }
                    continue;
                }
                // A dip: the segment on one side is carried across instead.
                let ahead = a.1 + (m.1 - a.1) * (b.0 - a.0) / (m.0 - a.0);
                let behind = b.1 + (m.1 - b.1) * (a.0 - b.0) / (m.0 - b.0);
                if b.1 - ahead < best.0 {
                    best = (b.1 - ahead, i, i + 1, ahead);
                }
                if a.1 - behind < best.0 {
                    best = (a.1 - behind, i, i - 1, behind);
                }
            }
            let (_, i, lowered, value) = best;
            if lowered != i {
                points[lowered].1 = value;
            }
            points.remove(i);
        }
        let mut req = Req::free();
        for (i, &(x, y)) in points.iter().enumerate() {
            req.s[i] = x;
            req.v[i] = y;
        }
        req.n = points.len() as u8;
        req
    }

    fn eval(&self, x: f64) -> f64 {
        let n = self.n as usize;
        if n == 0 {
            return f64::INFINITY;
        }
        let mut i = 0;
        while i + 2 < n && x > self.s[i + 1] {
            i += 1;
        }
        self.on_segment(i, x)
    }

    // value at x of the line through points i and i + 1
    fn on_segment(&self, i: usize, x: f64) -> f64 {
        if self.n < 2 {
            return self.v[0];
        }
        let (s0, s1) = (self.s[i], self.s[i + 1]);
        self.v[i] + (self.v[i + 1] - self.v[i]) * (x - s0) / (s1 - s0)
    }

    // values at 0 and at dom
    fn ends(&self) -> (f64, f64) {
        match self.n {
            0 => (f64::INFINITY, f64::INFINITY),
            n => (self.v[0], self.v[n as usize - 1]),
        }
    }

    fn points(&self) -> impl Iterator<Item = (f64, f64)> + '_ {
        (0..self.n as usize).map(|i| (self.s[i], self.v[i]))
    }

    // Up a wire of Elmore delay d: the slew below is larger by rise d and
    // the arrival later by d.
    fn shift(&self, d: f64, rise: f64, dom: f64) -> Req {
        if self.n == 0 {
            return *self;
        }
        let t = rise * d;
        let mut points = Vec::with_capacity(self.n as usize + 2);
        points.push((0.0, self.eval(t) - d));
        for (x, y) in self.points() {
            if x - t > 1e-9 && x - t < dom - 1e-9 {
                points.push((x - t, y - d));
            }
        }
        points.push((dom, self.eval(dom + t) - d));
        Req::from_points(points)
    }

    fn meet(&self, other: &Req, _dom: f64) -> Req {
        if self.n == 0 {
            return *other;
        }
        if other.n == 0 {
            return *self;
        }
        let (n, m) = (self.n as usize, other.n as usize);
        let mut points = Vec::with_capacity(2 * (n + m));
        let mut last: Option<(f64, f64)> = None;
        let (mut a, mut b) = (0, 0);
        let (mut i, mut j) = (0, 0);
        while a < n || b < m {
            let x = if b >= m || (a < n && self.s[a] <= other.s[b]) {
                a += 1;
                self.s[a - 1]
            } else {
                b += 1;
                other.s[b - 1]
            };
            while i + 2 < n && x > self.s[i + 1] {
                i += 1;
            }
            while j + 2 < m && x > other.s[j + 1] {
                j += 1;
            }
            let (mine, theirs) = (self.on_segment(i, x), other.on_segment(j, x));
            let gap = mine - theirs;
            if let Some((p, before)) = last {
                // Both are straight from p to x, so they cross once at most.
                if before * gap < 0.0 {
                    let t = before / (before - gap);
                    let c = p + (x - p) * t;
                    points.push((c, self.on_segment(i, c)));
                }
            }
            points.push((x, mine.min(theirs)));
            last = Some((x, gap));
        }
        Req::from_points(points)
    }

    // No lower than other, within eps, anywhere on [0, dom]; both are
    // linear between their points, so those are enough.
    fn covers(&self, other: &Req, eps: f64, _dom: f64) -> bool {
        if self.n == 0 {
            return true;
        }
        if other.n == 0 {
            return false;
        }
        let (n, m) = (self.n as usize, other.n as usize);
        if self.v[0] < other.v[0] - eps || self.v[n - 1] < other.v[m - 1] - eps {
            return false;
        }
        // both point lists in order of slew, each valued on the other
        let (mut a, mut b) = (0, 0);
        let (mut i, mut j) = (0, 0);
        while a < n || b < m {
            let x = if b >= m || (a < n && self.s[a] <= other.s[b]) {
                a += 1;
                self.s[a - 1]
            } else {
                b += 1;
                other.s[b - 1]
            };
            while i + 2 < n && x > self.s[i + 1] {
                i += 1;
            }
            while j + 2 < m && x > other.s[j + 1] {
                j += 1;
            }
            if self.on_segment(i, x) < other.on_segment(j, x) - eps {
                return false;
            }
        }
        true
    }
}

// ============================================================================
// One tree
// ============================================================================

#[derive(Clone, Copy, Debug)]
enum Drive {
    Tree,
    Cell {
        cell: usize,
        arr: [f64; 2],
        early: [f64; 2],
        soon: [f64; 2],
        slew: [f64; 2],
    },
}

// Stage-by-stage timing from the NLDM tables, each edge on its own, with
// Elmore wire delay and the PERI slew at each pin. `early` takes every
// cell at its least slew, as the lower limits do, and `soon` at the slew
// it sees, as the timer does.
#[derive(Clone, Debug)]
struct Timed {
    down: Vec<f64>,
    load: Vec<f64>,
    wire: Vec<f64>,
    drv: Vec<usize>,
    arr: Vec<[f64; 2]>,
    early: Vec<[f64; 2]>,
    soon: Vec<[f64; 2]>,
    slew: Vec<[f64; 2]>,
    out_arr: Vec<[f64; 2]>,
    out_early: Vec<[f64; 2]>,
    out_soon: Vec<[f64; 2]>,
    out_slew: Vec<[f64; 2]>,
}

impl Timed {
    fn new(n: usize) -> Timed {
        Timed {
            down: vec![0.0; n],
            load: vec![0.0; n],
            wire: vec![0.0; n],
            drv: vec![NONE; n],
            arr: vec![[0.0; 2]; n],
            early: vec![[0.0; 2]; n],
            soon: vec![[0.0; 2]; n],
            slew: vec![[0.0; 2]; n],
            out_arr: vec![[0.0; 2]; n],
            out_early: vec![[0.0; 2]; n],
            out_soon: vec![[0.0; 2]; n],
            out_slew: vec![[0.0; 2]; n],
        }
    }
}

fn latest(pair: [f64; 2]) -> f64 {
    pair[0].max(pair[1])
}

fn earliest(pair: [f64; 2]) -> f64 {
    pair[0].min(pair[1])
}

// Result of timing a rebuilt piece against its present form.
#[derive(Clone, Debug)]
struct Verdict {
    reason: Option<&'static str>,
    detail: String,
    setup_room: f64,
    hold_room: f64,
    load: f64,
}

struct Tree<'c> {
    ctx: &'c TreeContext<'c>,
    est: &'c Estimator<'c>,
    cells: &'c Cells,
    label: String,
    stages: Vec<Stage>,
    fine: Fine,
    sites: Vec<Site>,
    regions: Vec<Region>,
    driver: Driver,
    s_max: f64,
    rise: f64,
    dom: f64,
    root_ceiling: f64,
}

fn spend(limit: Option<f64>, present: Option<f64>, noise: f64) -> f64 {
    match limit {
        None => f64::INFINITY,
        Some(limit) => {
            let ceiling = limit - (SPEND_MARGIN * limit).max(noise);
            present.map_or(ceiling, |v| v.max(ceiling))
        }
    }
}

fn min_option(a: Option<f64>, b: Option<f64>) -> Option<f64> {
    match (a, b) {
        (Some(x), Some(y)) => Some(x.min(y)),
        (x, y) => x.or(y),
    }
}

impl<'c> Tree<'c> {
    fn settings(&self) -> &TreeSettings {
        &self.ctx.settings
    }

    fn member(&self, site: usize) -> Option<&Member> {
        match self.sites[site].kind {
            SiteKind::Member(s) => self.stages[s].member.as_ref(),
            SiteKind::Pitch => None,
        }
    }

    fn headroom(&self, pin: usize) -> Headroom {
        self.ctx
            .headroom
            .get(pin)
            .copied()
            .unwrap_or(Headroom::OPEN)
    }

    // ------------------------------------------------------------------------
    // Electrical ceilings
    // ------------------------------------------------------------------------

    fn timer_limit(&self, pin: usize, check: Check) -> Option<f64> {
        let name = &self.est.graph.names[pin];
        self.ctx
            .timings
            .iter()
            .filter_map(|t| t.pins.get(name))
            .filter_map(|t| match check {
                Check::Slew => t.max_slew,
                Check::Cap => t.max_cap,
                Check::Fanout => None,
            })
            .reduce(f64::min)
    }

    fn liberty_limit(&self, pin: usize, check: Check) -> Option<f64> {
        let design = self.est.design;
        let inst = design.pins[pin].inst?;
        let m = self.est.masters[inst]?;
        let view = self.est.lib.masters[m].views.get(&Corner::Slow)?;
        let lib_pin = view.pins.iter().find(|p| p.name == design.pins[pin].pin)?;
        match check {
            Check::Slew => lib_pin.max_slew,
            Check::Cap => lib_pin.max_cap,
            Check::Fanout => None,
        }
    }

    // A rebuilt tree's nets are laid anew, so each slew also keeps below
    // limit / (1 + join_slew), whatever its present value.
    fn slew_spend(&self, limit: Option<f64>, present: Option<f64>) -> f64 {
        let ceiling = spend(limit, present, self.settings().slew_noise);
        match limit {
            Some(limit) => ceiling.min(limit / (1.0 + self.settings().join_slew.max(0.0))),
            None => ceiling,
        }
    }

    fn pin_slew_ceiling(&self, pin: usize) -> f64 {
        let limit = min_option(
            self.timer_limit(pin, Check::Slew),
            self.liberty_limit(pin, Check::Slew),
        );
        self.slew_spend(limit, Some(self.est.corners[SLOW].slew[pin]))
    }

    fn input_ceiling(&self, site: usize, cell: usize) -> f64 {
        match self.member(site) {
            Some(m) if self.sites[site].present == Some(cell) => self.pin_slew_ceiling(m.input),
            _ => self.slew_spend(self.cells.list[cell].max_slew, None),
        }
    }

    fn cap_ceiling(&self, site: usize, cell: usize) -> f64 {
        let noise = self.settings().cap_noise;
        let limit = self.cells.list[cell].max_cap;
        match self.member(site) {
            Some(m) => {
                let timer = self.timer_limit(m.output, Check::Cap);
                spend(
                    min_option(limit, timer),
                    Some(self.est.corners[SLOW].load[m.output]),
                    noise,
                )
            }
            None => spend(limit, None, noise),
        }
    }

    // ------------------------------------------------------------------------
    // Set-up
    // ------------------------------------------------------------------------

    fn new(
        ctx: &'c TreeContext<'c>,
        cells: &'c Cells,
        stages: Vec<Stage>,
        fine: Fine,
        mut sites: Vec<Site>,
    ) -> Result<Tree<'c>, String> {
        let est = ctx.estimator;
        for site in sites.iter_mut() {
            let SiteKind::Member(s) = site.kind else {
                continue;
            };
            let member = stages[s].member.as_ref().unwrap();
            let present = est.masters[member.inst].and_then(|m| cells.by_master.get(&m).copied());
            let Some(present) = present else {
                return Err(format!(
                    "repeater {} has no single-arc model",
                    est.design.instances[member.inst].name
                ));
            };
            site.present = Some(present);
            let pool = if member.inverter {
                &cells.inverters
            } else {
                &cells.buffers
            };
            site.options = pool.clone();
            if !site.options.contains(&present) {
                site.options.push(present);
            }
        }
        let label = est.graph.names[stages[0].pin].clone();
        let driver = Driver::new(est, stages[0].pin);
        let driver_pin = stages[0].pin;
        let mut tree = Tree {
            ctx,
            est,
            cells,
            label,
            stages,
            fine,
            sites,
            regions: Vec::new(),
            driver,
            s_max: f64::INFINITY,
            rise: LN9,
            dom: 1000.0,
            root_ceiling: f64::INFINITY,
        };
        tree.root_ceiling = spend(
            min_option(
                tree.timer_limit(driver_pin, Check::Cap),
                tree.liberty_limit(driver_pin, Check::Cap),
            ),
            Some(est.corners[SLOW].load[driver_pin]),
            ctx.settings.cap_noise,
        );
        tree.split();
        tree.limits();
        Ok(tree)
    }

    fn split(&mut self) {
        let settings = self.ctx.settings.clone();
        // cut points
        let (cut, big) = cut_stages(&self.stages, &settings);
        let mut roots = vec![(0usize, 0usize)];
        for site in self.sites.iter_mut() {
            if let SiteKind::Member(s) = site.kind {
                site.cut = cut[s];
                if cut[s] {
                    roots.push((s, site.node));
                }
            }
        }

        // pitch sites of each piece
        let mut inserts: Vec<(usize, Vec<f64>, usize)> = Vec::new();
        let mut regions = Vec::new();
        for (index, &(stage, root)) in roots.iter().enumerate() {
            let nodes = self.region_nodes(root);
            let members = nodes[1..]
                .iter()
                .filter(|&&v| self.fine.site[v] != NONE && !self.sites[self.fine.site[v]].cut)
                .count();
            let too_big = big[stage] || members > settings.max_sites;
            let mut pitch = settings.pitch.max(1e-3);
            if !too_big {
                while pitch < 1e9 {
                    let points: usize = pitch_points(&self.fine, &nodes, pitch)
                        .iter()
                        .map(|(_, at)| at.len())
                        .sum();
                    if points + members <= settings.max_sites {
                        break;
                    }
                    pitch *= 2.0;
                }
                for (v, at) in pitch_points(&self.fine, &nodes, pitch) {
                    inserts.push((v, at, index));
                }
            }
            regions.push(Region {
                stage,
                root,
                too_big,
                ..Default::default()
            });
        }
        // split the wires at the points
        for (v, at, region) in inserts {
            let mut done = 0.0;
            for t in at {
                let local = (t - done) / (1.0 - done);
                let s = self.fine.split(v, local);
                self.fine.site[s] = self.sites.len();
                self.sites.push(Site {
                    node: s,
                    kind: SiteKind::Pitch,
                    region,
                    cut: false,
                    fixed: false,
                    options: self.cells.buffers.clone(),
                    present: None,
                });
                done = t;
            }
        }

        // members of each piece, now with the pitch sites in place
        for (index, region) in regions.iter_mut().enumerate() {
            region.nodes = self.region_nodes(region.root);
            for (k, &v) in region.nodes.iter().enumerate() {
                region.sinks.extend(self.fine.pins[v].iter().copied());
                let s = self.fine.site[v];
                if k == 0 || s == NONE {
                    continue;
                }
                if self.sites[s].cut {
                    region.cuts.push(s);
                } else {
                    region.sites.push(s);
                    self.sites[s].region = index;
                }
            }
            if region.stage != 0 {
                let s = self.fine.site[region.root];
                self.sites[s].region = index;
            }
        }
        self.regions = regions;
    }

    fn region_nodes(&self, root: usize) -> Vec<usize> {
        let fine = &self.fine;
        let sites = &self.sites;
        fine.preorder(root, &|v| fine.site[v] != NONE && sites[fine.site[v]].cut)
    }

    // Slew ceiling shared by the whole tree. In the programme a slew grows
    // along a wire by `rise` ps for each ps of Elmore delay, fitted by least
    // squares to the present tree's PERI slews of both edges, since the PERI
    // form itself cannot be carried up a wire as a shift.
    fn limits(&mut self) {
        let mut ceiling = f64::INFINITY;
        for stage in &self.stages {
            for &pin in &stage.sinks {
                ceiling = ceiling.min(self.pin_slew_ceiling(pin));
            }
            if let Some(m) = &stage.member {
                ceiling = ceiling.min(self.pin_slew_ceiling(m.input));
            }
        }
        for &cell in self.cells.buffers.iter().chain(&self.cells.inverters) {
            ceiling = ceiling.min(self.slew_spend(self.cells.list[cell].max_slew, None));
        }
        self.s_max = ceiling;
        self.dom = if ceiling.is_finite() {
            1.5 * ceiling
        } else {
            1000.0
        };

        let present = self.present_config();
        let all = self.fine.preorder(0, &|_| false);
        let t = self.time(SLOW, &present, &all, Drive::Tree, false);
        let (mut cross, mut square) = (0.0, 0.0);
        for &v in &all[1..] {
            let s = self.fine.site[v];
            if self.fine.pins[v].is_empty() && (s == NONE || present[s].is_none()) {
                continue;
            }
            let w = t.wire[v];
            for e in EDGES {
                cross += w * (t.slew[v][e] - t.out_slew[t.drv[v]][e]);
                square += w * w;
            }
        }
        self.rise = if square > 0.0 {
            (cross / square).clamp(0.0, LN9)
        } else {
            LN9
        };
    }

    fn present_config(&self) -> Vec<Option<usize>> {
        self.sites.iter().map(|s| s.present).collect()
    }

    fn pin_cap(&self, corner: usize, pin: usize) -> f64 {
        self.est.pin_cap(corner, pin, None)
    }

    // ------------------------------------------------------------------------
    // NLDM timing
    // ------------------------------------------------------------------------

    fn stops(&self, v: usize, root: usize, cuts: bool) -> bool {
        cuts && v != root && self.fine.site[v] != NONE && self.sites[self.fine.site[v]].cut
    }

    fn time(
        &self,
        corner: usize,
        config: &[Option<usize>],
        nodes: &[usize],
        drive: Drive,
        cuts: bool,
    ) -> Timed {
        let fine = &self.fine;
        let cells = &self.cells.list;
        let mut t = Timed::new(fine.parent.len());
        let root = nodes[0];
        let cell_at = |v: usize| {
            let s = fine.site[v];
            if s == NONE {
                None
            } else {
                config[s]
            }
        };

        // loads
        for &v in nodes.iter().rev() {
            let mut sum = fine.cap[v][corner];
            for &pin in &fine.pins[v] {
                sum += self.pin_cap(corner, pin);
            }
            if !self.stops(v, root, cuts) {
                for &c in &fine.children[v] {
                    sum += t.down[c];
                }
            }
            t.load[v] = sum;
            t.down[v] = match cell_at(v) {
                Some(cell) if v != root => cells[cell].cap[corner],
                _ => sum,
            };
        }

        // arrivals
        for &v in nodes {
            if v == root {
                let load = t.load[v];
                match drive {
                    Drive::Tree => {
                        let (d, s) = self.driver.late_edges(corner, load);
                        t.out_arr[v] = d;
                        t.out_slew[v] = s;
                        t.out_early[v] = self.driver.early_edges(corner, load, true);
                        t.out_soon[v] = self.driver.early_edges(corner, load, false);
                    }
                    Drive::Cell {
                        cell,
                        arr,
                        early,
                        soon,
                        slew,
                    } => {
                        let c = &cells[cell];
                        (t.out_arr[v], t.out_slew[v]) = c.through(corner, arr, slew, load);
                        t.out_early[v] = c.through_least(early, load);
                        t.out_soon[v] = c.through(corner, soon, slew, load).0;
                    }
                }
                t.arr[v] = t.out_arr[v];
                t.early[v] = t.out_early[v];
                t.soon[v] = t.out_soon[v];
                t.slew[v] = t.out_slew[v];
                t.drv[v] = v;
                continue;
            }
            let p = fine.parent[v];
            let drives = p == root || (cell_at(p).is_some() && !self.stops(p, root, cuts));
            let drv = if drives { p } else { t.drv[p] };
            let base = if drives { 0.0 } else { t.wire[p] };
            let wire = base + fine.r[v][corner] * t.down[v];
            t.wire[v] = wire;
            t.drv[v] = drv;
            for e in EDGES {
                t.arr[v][e] = t.out_arr[drv][e] + wire;
                t.early[v][e] = t.out_early[drv][e] + wire;
                t.soon[v][e] = t.out_soon[drv][e] + wire;
                t.slew[v][e] = t.out_slew[drv][e].hypot(LN9 * wire);
            }
            if let Some(cell) = cell_at(v) {
                if !self.stops(v, root, cuts) {
                    let c = &cells[cell];
                    let load = t.load[v];
                    (t.out_arr[v], t.out_slew[v]) = c.through(corner, t.arr[v], t.slew[v], load);
                    t.out_early[v] = c.through_least(t.early[v], load);
                    t.out_soon[v] = c.through(corner, t.soon[v], t.slew[v], load).0;
                }
            }
        }
        t
    }

    fn drive(&self, region: usize, config: &[Option<usize>], present: &Timed) -> Drive {
        let r = &self.regions[region];
        if r.stage == 0 {
            return Drive::Tree;
        }
        let site = self.fine.site[r.root];
        Drive::Cell {
            cell: config[site].or(self.sites[site].present).unwrap(),
            arr: present.arr[r.root],
            early: present.early[r.root],
            soon: present.soon[r.root],
            slew: present.slew[r.root],
        }
    }

    // Times a piece (or, with no cuts, the whole tree) as rebuilt and as it
    // is, and checks each sink against its headroom and every pin against
    // its ceilings. A cut below counts as a sink whose headroom its own
    // piece left, and whose cell sees the new slew.
    #[allow(clippy::too_many_arguments)]
    fn verify(
        &self,
        nodes: &[usize],
        cuts: bool,
        present_config: &[Option<usize>],
        new_config: &[Option<usize>],
        present_drive: Drive,
        new_drive: Drive,
        room: &HashMap<usize, (f64, f64)>,
        loads: &HashMap<usize, f64>,
    ) -> Verdict {
        let p = self.time(SLOW, present_config, nodes, present_drive, cuts);
        let n = self.time(SLOW, new_config, nodes, new_drive, cuts);
        let root = nodes[0];
        let mut verdict = Verdict {
            reason: None,
            detail: String::new(),
            setup_room: f64::INFINITY,
            hold_room: f64::INFINITY,
            load: n.load[root],
        };
        let names = &self.est.graph.names;
        let fail = |verdict: &mut Verdict, reason: &'static str, detail: String| {
            if verdict.reason.is_none() {
                verdict.reason = Some(reason);
                verdict.detail = detail;
            }
        };

        // drivers
        let root_ceiling = match new_drive {
            Drive::Tree => self.root_ceiling,
            Drive::Cell { cell, .. } => self.cap_ceiling(self.fine.site[root], cell),
        };
        if n.load[root] > root_ceiling + TOLERANCE {
            fail(
                &mut verdict,
                "cap",
                format!(
                    "{} drives {:.3} fF, ceiling {:.3} fF",
                    self.node_label(root),
                    n.load[root],
                    root_ceiling
                ),
            );
        }

        for &v in nodes {
            let s = self.fine.site[v];
            let cell = if s == NONE || v == root {
                None
            } else {
                new_config[s]
            };

            // sinks, late through their own cells and early at the pin
            for &pin in &self.fine.pins[v] {
                let after = |t: &Timed| {
                    let own = sink_late(self.est, SLOW, pin, t.slew[v]);
                    (t.arr[v][RISE] + own[RISE]).max(t.arr[v][FALL] + own[FALL])
                };
                let later = after(&n) - after(&p);
                let sooner = earliest(p.early[v]) - earliest(n.early[v]);
                let h = self.headroom(pin);
                verdict.setup_room = verdict.setup_room.min(h.setup - later);
                verdict.hold_room = verdict.hold_room.min(h.hold - sooner);
                if later > h.setup + TOLERANCE {
                    fail(
                        &mut verdict,
                        "setup_floor",
                        format!(
                            "{} {:+.3} ps, headroom {:.3} ps",
                            names[pin], later, h.setup
                        ),
                    );
                }
                if sooner > h.hold + TOLERANCE {
                    fail(
                        &mut verdict,
                        "hold_floor",
                        format!(
                            "{} {:+.3} ps sooner, hold headroom {:.3} ps",
                            names[pin], sooner, h.hold
                        ),
                    );
                }
                let ceiling = self.pin_slew_ceiling(pin);
                if latest(n.slew[v]) > ceiling + TOLERANCE {
                    fail(
                        &mut verdict,
                        "slew",
                        format!(
                            "{} slew {:.3} ps, ceiling {:.3} ps",
                            names[pin],
                            latest(n.slew[v]),
                            ceiling
                        ),
                    );
                }
            }
            let Some(cell) = cell else { continue };

            // cells and the cuts below
            let ceiling = self.input_ceiling(s, cell);
            if latest(n.slew[v]) > ceiling + TOLERANCE {
                fail(
                    &mut verdict,
                    "slew",
                    format!(
                        "{} input slew {:.3} ps, ceiling {:.3} ps",
                        self.node_label(v),
                        latest(n.slew[v]),
                        ceiling
                    ),
                );
            }
            // The piece below was timed from the cut cell's present output,
            // so the room it left holds for the worst shift of either edge.
            if self.stops(v, root, cuts) {
                let c = &self.cells.list[cell];
                let load = loads.get(&s).copied().unwrap_or(0.0);
                let late_n = c.through(SLOW, n.arr[v], n.slew[v], load).0;
                let late_p = c.through(SLOW, p.arr[v], p.slew[v], load).0;
                let early_n = c.through_least(n.early[v], load);
                let early_p = c.through_least(p.early[v], load);
                let later = (late_n[RISE] - late_p[RISE]).max(late_n[FALL] - late_p[FALL]);
                let sooner = (early_p[RISE] - early_n[RISE]).max(early_p[FALL] - early_n[FALL]);
                let (setup, hold) = room
                    .get(&s)
                    .copied()
                    .unwrap_or((f64::INFINITY, f64::INFINITY));
                verdict.setup_room = verdict.setup_room.min(setup - later);
                verdict.hold_room = verdict.hold_room.min(hold - sooner);
                if later > setup + TOLERANCE {
                    fail(
                        &mut verdict,
                        "setup_floor",
                        format!(
                            "{} {:+.3} ps, headroom {:.3} ps",
                            self.node_label(v),
                            later,
                            setup
                        ),
                    );
                }
                if sooner > hold + TOLERANCE {
                    fail(
                        &mut verdict,
                        "hold_floor",
                        format!(
                            "{} {:+.3} ps sooner, hold headroom {:.3} ps",
                            self.node_label(v),
                            sooner,
                            hold
                        ),
                    );
                }
                continue;
            }
            let ceiling = self.cap_ceiling(s, cell);
            if n.load[v] > ceiling + TOLERANCE {
                fail(
                    &mut verdict,
                    "cap",
                    format!(
                        "{} drives {:.3} fF, ceiling {:.3} fF",
                        self.node_label(v),
                        n.load[v],
                        ceiling
                    ),
                );
            }
        }
        verdict
    }

    fn node_label(&self, v: usize) -> String {
        let s = self.fine.site[v];
        if v == 0 {
            return self.label.clone();
        }
        match self.member(s) {
            Some(m) => self.est.design.instances[m.inst].name.clone(),
            None => {
                let (x, y) = self.fine.pos[v];
                format!("site ({:.0}, {:.0})", x, y)
            }
        }
    }
}

// ============================================================================
// Programme
// ============================================================================

// The piece's route cut down to the nodes where something happens: its
// root, sinks, sites and branch points. The wire into a node is the chain
// of resistors above it, whose Elmore delay for a load c below is r c + k
// and which adds c_wire to the load above.
#[derive(Clone, Debug)]
struct DpNode {
    parent: usize,
    r: f64,
    k: f64,
    c: f64,
    cap: f64,
    sinks: Vec<usize>,
    site: usize,
    children: Vec<usize>,
}

// Limits of a sink on the arrival of each edge at its pin, the upper one
// as a function of that edge's slew
#[derive(Clone, Debug)]
struct DpSink {
    pin: usize,
    cut: usize,
    cap: f64,
    req: [Req; 2],
    lower: [f64; 2],
}

impl DpSink {
    fn open(pin: usize, cut: usize, cap: f64) -> DpSink {
        DpSink {
            pin,
            cut,
            cap,
            req: [Req::free(); 2],
            lower: [f64::NEG_INFINITY; 2],
        }
    }

    // Limits of a pin sink from its present arrivals, early arrivals and
    // slews. The upper limit holds after the sink's own cell, where the
    // later of the two edges sets the present delay, so each edge keeps
    // what its own cell adds at each slew. The lower limit holds on the
    // earlier edge at the pin.
    fn limit_pin(
        &mut self,
        est: &Estimator,
        h: Headroom,
        arr: [f64; 2],
        early: [f64; 2],
        slew: [f64; 2],
        dom: f64,
    ) {
        let own = sink_late(est, SLOW, self.pin, slew);
        let after = (arr[RISE] + own[RISE]).max(arr[FALL] + own[FALL]);
        let breaks = sink_slews(est, self.pin);
        for e in EDGES {
            let mut at = slew;
            let added = |x: f64| {
                at[e] = x;
                sink_late(est, SLOW, self.pin, at)[e] - own[e]
            };
            self.req[e] = slowed(after + h.setup - own[e], slew[e], &breaks, dom, added);
        }
        self.lower = [earliest(early) - h.hold; 2];
    }

    // Limits of the input of a cut repeater from the room its own piece
    // left, which holds for either edge at its output.
    #[allow(clippy::too_many_arguments)]
    fn limit_cut(
        &mut self,
        cell: &Cell,
        load: f64,
        room: (f64, f64),
        arr: [f64; 2],
        early: [f64; 2],
        slew: [f64; 2],
        dom: f64,
    ) {
        self.cap = cell.cap[SLOW];
        let breaks = cell.slews();
        for e in EDGES {
            let out = if cell.inverter { 1 - e } else { e };
            let base = cell.edge(SLOW, out, slew[e], load).0;
            let added = |x: f64| cell.edge(SLOW, out, x, load).0 - base;
            self.req[e] = slowed(arr[e] + room.0, slew[e], &breaks, dom, added);
            self.lower[e] = early[e] - room.1;
        }
    }
}

// Latest arrival `upper` at the present slew `base`, less what a slower
// slew adds, sampled at the table breakpoints. A faster slew earns
// nothing.
fn slowed(
    upper: f64,
    base: f64,
    breaks: &[f64],
    dom: f64,
    mut added: impl FnMut(f64) -> f64,
) -> Req {
    if !upper.is_finite() {
        return Req::free();
    }
    let mut points = vec![(0.0, upper)];
    if base > 0.0 && base < dom {
        points.push((base, upper));
    }
    for &x in breaks.iter().chain(&[dom]) {
        if x > base + 1e-9 && x <= dom {
            points.push((x, upper - added(x).max(0.0)));
        }
    }
    if points.len() == 1 {
        points.push((dom, upper));
    }
    Req::from_points(points)
}

// Slew breakpoints of a set of tables along one axis, in order
fn breakpoints<'t>(axes: impl Iterator<Item = &'t Vec<f64>>) -> Vec<f64> {
    let mut found: Vec<f64> = axes.flatten().copied().collect();
    found.sort_by(f64::total_cmp);
    found.dedup_by(|a, b| (*a - *b).abs() < 1e-9);
    found
}

// Slew breakpoints of the tables a sink's own cell reads at the pin
fn sink_slews(est: &Estimator, pin: usize) -> Vec<f64> {
    let design = est.design;
    let reference = &design.pins[pin];
    let (Some(inst), name) = (reference.inst, &reference.pin) else {
        return Vec::new();
    };
    let Some(m) = est.masters[inst] else {
        return Vec::new();
    };
    let Some(view) = est.lib.masters[m].views.get(&Corner::Slow) else {
        return Vec::new();
    };
    let mut axes: Vec<&Vec<f64>> = Vec::new();
    for arc in &view.arcs {
        match arc.kind {
            ArcKind::Combinational if &arc.from == name => {
                axes.extend([&arc.rise_delay.index1, &arc.fall_delay.index1]);
            }
            ArcKind::Setup if &arc.to == name => {
                axes.extend([&arc.rise_delay.index2, &arc.fall_delay.index2]);
            }
            _ => {}
        }
    }
    breakpoints(axes.into_iter())
}

#[derive(Clone, Copy, Debug)]
enum Origin {
    Leaf,
    Merge(u32, u32),
    Cell(u32, u32, u32),
}

const FRESH: u32 = u32::MAX;

// Buckets along each of load and area in the dominance filter.
const BUCKETS: usize = 16;

// Most pairs formed at one branch point before the two sets are coarsened.
const MERGE_LIMIT: usize = 250_000;

// A partial solution, with the earliest arrival of each edge at its root
// that keeps every lower limit below, and the latest for the upper limits
// as a function of that edge's slew
#[derive(Clone, Copy, Debug)]
struct Sol {
    cost: u32,
    leak: f64,
    area: f64,
    cap: f64,
    wire: f64,
    hold: [f64; 2],
    req: [Req; 2],
    id: u32,
    origin: Origin,
}

impl Sol {
    // the lesser of the two required times at zero slew
    fn top(&self) -> f64 {
        self.req[RISE].ends().0.min(self.req[FALL].ends().0)
    }
}

#[derive(Clone, Copy, Debug)]
struct Tolerance {
    cap: f64,
    time: f64,
    area: f64,
}

impl Tolerance {
    fn exact() -> Tolerance {
        Tolerance {
            cap: 1e-9,
            time: 1e-9,
            area: 1e-12,
        }
    }

    fn default_for(settings: &TreeSettings) -> Tolerance {
        if settings.exact {
            Tolerance::exact()
        } else {
            Tolerance {
                cap: 0.002,
                time: 0.02,
                area: 1e-6,
            }
        }
    }

    fn coarser(self) -> Tolerance {
        Tolerance {
            cap: (self.cap * 2.0).max(0.005),
            time: (self.time * 2.0).max(0.05),
            area: (self.area * 2.0).max(1e-4),
        }
    }
}

#[derive(Clone, Copy, Debug)]
struct RootChoice {
    cost: u32,
    leak: f64,
    area: f64,
    cell: Option<usize>,
    id: u32,
    margin: f64,
}

// What a cell does at one load: for each output edge, its delay and output
// slew at each input slew breakpoint of its tables, between which both are
// linear, and its least delay; and its output slew when its input is at the
// slew ceiling.
#[derive(Clone, Debug)]
struct At {
    s: Vec<f64>,
    d: [Vec<f64>; 2],
    x: [Vec<f64>; 2],
    least: [f64; 2],
    worst: f64,
}

impl At {
    // Latest arrival at the input, by input slew, that keeps `req` at the
    // output of edge `edge`
    fn before(&self, edge: usize, req: &Req) -> Req {
        if req.n == 0 {
            return Req::free();
        }
        let (d, x) = (&self.d[edge], &self.x[edge]);
        let mut points = Vec::with_capacity(self.s.len() + 2 * MAX_POINTS);
        let mut inner = Vec::with_capacity(MAX_POINTS);
        for j in 0..self.s.len() {
            if j > 0 {
                // breakpoints of req that the output slew passes on the way
                let (x0, x1) = (x[j - 1], x[j]);
                let (low, high) = (x0.min(x1), x0.max(x1));
                inner.clear();
                for (b, _) in req.points() {
                    if b > low + 1e-9 && b < high - 1e-9 {
                        inner.push((b - x0) / (x1 - x0));
                    }
                }
                inner.sort_by(f64::total_cmp);
                for &t in &inner {
                    let at = self.s[j - 1] + t * (self.s[j] - self.s[j - 1]);
                    let out = x0 + t * (x1 - x0);
                    let delay = d[j - 1] + t * (d[j] - d[j - 1]);
                    points.push((at, req.eval(out) - delay));
                }
            }
            points.push((self.s[j], req.eval(x[j]) - d[j]));
        }
        Req::from_points(points)
    }
}

#[derive(Clone, Debug)]
struct ModelRun {
    arr: Vec<[f64; 2]>,
    early: Vec<[f64; 2]>,
    slew: Vec<[f64; 2]>,
    setup: bool,
    hold: bool,
    electric: bool,
}

impl ModelRun {
    #[cfg(test)]
    fn feasible(&self) -> bool {
        self.setup && self.hold && self.electric
    }
}

#[derive(Clone, Debug)]
struct Programme {
    nodes: Vec<DpNode>,
    sinks: Vec<DpSink>,
    sites: Vec<usize>,
    root_site: usize,
    // arrival, early arrival and slew of each edge at a cut root's input
    root_in: ([f64; 2], [f64; 2], [f64; 2]),
    bins: Vec<u32>,
}

// Less load makes every sink of the stage earlier, by at most `sense` ps a
// fF at the node, so a lighter solution must meet its lower limits with
// that much to spare. With a lower limit that can bind outside the node's
// subtree the loads must match, since those sinks gain nothing below.
fn dominates(k: &Sol, c: &Sol, tol: Tolerance, dom: f64, (tie, sense): (bool, f64)) -> bool {
    let spare = sense * (c.cap - k.cap).max(0.0);
    k.cost <= c.cost
        && k.area <= c.area + tol.area
        && k.cap <= c.cap + tol.cap
        && (!tie || k.cap >= c.cap - tol.cap)
        && k.hold[RISE] + spare <= c.hold[RISE] + tol.time
        && k.hold[FALL] + spare <= c.hold[FALL] + tol.time
        && k.wire <= c.wire + tol.time
        && k.req[RISE].covers(&c.req[RISE], tol.time, dom)
        && k.req[FALL].covers(&c.req[FALL], tol.time, dom)
}

impl Programme {
    fn build(tree: &Tree, region: usize) -> Programme {
        let r = &tree.regions[region];
        let fine = &tree.fine;
        let root = r.root;
        let inside: HashSet<usize> = r.nodes.iter().copied().collect();
        let stops = |v: usize| tree.stops(v, root, true);
        let keeper = |v: usize| {
            v == root
                || !fine.pins[v].is_empty()
                || fine.site[v] != NONE
                || stops(v)
                || fine.children[v]
                    .iter()
                    .filter(|c| inside.contains(c))
                    .count()
                    != 1
        };
        // keepers in pre-order
        let mut index: HashMap<usize, usize> = HashMap::new();
        let mut nodes: Vec<DpNode> = Vec::new();
        let mut sinks: Vec<DpSink> = Vec::new();
        let mut sites = Vec::new();
        for &v in &r.nodes {
            if !keeper(v) {
                continue;
            }
            let mut node = DpNode {
                parent: NONE,
                r: 0.0,
                k: 0.0,
                c: 0.0,
                cap: fine.cap[v][SLOW],
                sinks: Vec::new(),
                site: NONE,
                children: Vec::new(),
            };
            if v != root {
                let mut u = v;
                let mut below = 0.0;
                loop {
                    let resistance = fine.r[u][SLOW];
                    node.k += resistance * below;
                    node.r += resistance;
                    let p = fine.parent[u];
                    if keeper(p) {
                        node.parent = index[&p];
                        break;
                    }
                    below += fine.cap[p][SLOW];
                    u = p;
                }
                node.c = below;
            }
            for &pin in &fine.pins[v] {
                node.sinks.push(sinks.len());
                sinks.push(DpSink::open(pin, NONE, tree.pin_cap(SLOW, pin)));
            }
            if v != root && fine.site[v] != NONE {
                if stops(v) {
                    let s = fine.site[v];
                    node.sinks.push(sinks.len());
                    sinks.push(DpSink::open(
                        NONE,
                        s,
                        tree.cells.list[tree.sites[s].present.unwrap()].cap[SLOW],
                    ));
                } else {
                    node.site = fine.site[v];
                    sites.push(fine.site[v]);
                }
            }
            let k = nodes.len();
            if node.parent != NONE {
                nodes[node.parent].children.push(k);
            }
            index.insert(v, k);
            nodes.push(node);
        }
        Programme {
            nodes,
            sinks,
            sites,
            root_site: if r.stage == 0 { NONE } else { fine.site[root] },
            root_in: ([0.0; 2], [0.0; 2], [0.0; 2]),
            bins: vec![0; tree.cells.list.len()],
        }
    }

    fn at(&self, tree: &Tree, cell: usize, load: f64) -> At {
        let c = &tree.cells.list[cell];
        let dom = tree.dom;
        // with no slew ceiling the output slew at it is never checked
        let ceiling = if tree.s_max.is_finite() {
            tree.s_max
        } else {
            dom
        };
        let mut s = vec![0.0];
        s.extend(
            c.slews()
                .into_iter()
                .filter(|&x| x > 1e-9 && x < dom - 1e-9),
        );
        s.push(dom);
        let mut at = At {
            d: [vec![0.0; s.len()], vec![0.0; s.len()]],
            x: [vec![0.0; s.len()], vec![0.0; s.len()]],
            s,
            least: [0.0; 2],
            worst: c.late(SLOW, ceiling, load).1,
        };
        for e in EDGES {
            for j in 0..at.s.len() {
                (at.d[e][j], at.x[e][j]) = c.edge(SLOW, e, at.s[j], load);
            }
            at.least[e] = c.edge(SLOW, e, c.min_slew, load).0;
        }
        at
    }

    // Arrival, output slew and early arrival of each edge at the root's
    // output, and its load ceiling
    fn root_at(
        &self,
        tree: &Tree,
        cell: Option<usize>,
        load: f64,
    ) -> ([f64; 2], [f64; 2], [f64; 2], f64) {
        match cell {
            None => {
                let (d, s) = tree.driver.late_edges(SLOW, load);
                (
                    d,
                    s,
                    tree.driver.early_edges(SLOW, load, true),
                    tree.root_ceiling,
                )
            }
            Some(cell) => {
                let c = &tree.cells.list[cell];
                let (arr, slew) = c.through(SLOW, self.root_in.0, self.root_in.2, load);
                let early = c.through_least(self.root_in.1, load);
                (arr, slew, early, tree.cap_ceiling(self.root_site, cell))
            }
        }
    }

    fn root_options(&self, tree: &Tree) -> Vec<Option<usize>> {
        if self.root_site == NONE {
            vec![None]
        } else {
            tree.sites[self.root_site]
                .options
                .iter()
                .map(|&c| Some(c))
                .collect()
        }
    }

    // ------------------------------------------------------------------------
    // Forward model
    // ------------------------------------------------------------------------

    // The programme's own delay model run forwards over one choice of
    // cells, so that present delays and exhaustive search use exactly the
    // arithmetic of the programme.
    fn model(&self, tree: &Tree, config: &[Option<usize>]) -> ModelRun {
        let n = self.nodes.len();
        let cells = &tree.cells.list;
        let cell_at = |v: usize| {
            let s = self.nodes[v].site;
            if s == NONE {
                None
            } else {
                config[s]
            }
        };
        let mut down = vec![0.0; n];
        let mut stage = vec![0.0; n];
        for v in (0..n).rev() {
            let node = &self.nodes[v];
            let mut sum = node.cap + node.sinks.iter().map(|&k| self.sinks[k].cap).sum::<f64>();
            for &c in &node.children {
                sum += self.nodes[c].c + down[c];
            }
            stage[v] = sum;
            down[v] = match cell_at(v) {
                Some(cell) if v != 0 => cells[cell].cap[SLOW],
                _ => sum,
            };
        }
        let mut run = ModelRun {
            arr: vec![[0.0; 2]; self.sinks.len()],
            early: vec![[0.0; 2]; self.sinks.len()],
            slew: vec![[0.0; 2]; self.sinks.len()],
            setup: true,
            hold: true,
            electric: true,
        };
        // arrivals, slews and checks
        let mut wire = vec![0.0; n];
        let mut drv = vec![0usize; n];
        let mut out = vec![([0.0; 2], [0.0; 2], [0.0; 2]); n];
        let mut worst = vec![0.0; n];
        let mut longest = vec![0.0f64; n];
        let root_cell = if self.root_site == NONE {
            None
        } else {
            config[self.root_site]
        };
        let (arr, s, early, ceiling) = self.root_at(tree, root_cell, stage[0]);
        out[0] = (arr, early, s);
        worst[0] = latest(s);
        if stage[0] > ceiling + 1e-9 {
            run.electric = false;
        }
        for v in 0..n {
            let node = &self.nodes[v];
            if v > 0 {
                let p = node.parent;
                let drives = p == 0 || cell_at(p).is_some();
                drv[v] = if drives { p } else { drv[p] };
                let base = if drives { 0.0 } else { wire[p] };
                wire[v] = base + node.r * down[v] + node.k;
                if !node.sinks.is_empty() || cell_at(v).is_some() {
                    longest[drv[v]] = longest[drv[v]].max(wire[v]);
                }
            }
            let (a, e, s) = out[drv[v]];
            let arr = a.map(|x| x + wire[v]);
            let early = e.map(|x| x + wire[v]);
            let slew = s.map(|x| x + tree.rise * wire[v]);
            for &k in &node.sinks {
                let sink = &self.sinks[k];
                run.arr[k] = arr;
                run.early[k] = early;
                run.slew[k] = slew;
                for e in EDGES {
                    if arr[e] > sink.req[e].eval(slew[e]) + 1e-9 {
                        run.setup = false;
                    }
                    if early[e] < sink.lower[e] - 1e-9 {
                        run.hold = false;
                    }
                }
            }
            if v == 0 {
                continue;
            }
            if let Some(cell) = cell_at(v) {
                let at = self.at(tree, cell, stage[v]);
                let c = &cells[cell];
                let mut next = ([0.0; 2], [0.0; 2], [0.0; 2]);
                for e in EDGES {
                    let from = c.input_edge(e);
                    let (d, x) = c.edge(SLOW, e, slew[from], stage[v]);
                    next.0[e] = arr[from] + d;
                    next.1[e] = early[from] + at.least[e];
                    next.2[e] = x;
                }
                out[v] = next;
                worst[v] = at.worst;
                if stage[v] > tree.cap_ceiling(node.site, cell) + 1e-9 {
                    run.electric = false;
                }
            }
        }
        // a driving node's own stage starts at itself
        for v in 0..n {
            if (v == 0 || cell_at(v).is_some())
                && worst[v].hypot(LN9 * longest[v]) > tree.s_max + 1e-9
            {
                run.electric = false;
            }
        }
        run
    }

    // ------------------------------------------------------------------------
    // Dynamic programme
    // ------------------------------------------------------------------------

    fn order(candidates: &mut [Sol]) {
        candidates.sort_by(|x, y| {
            x.cost
                .cmp(&y.cost)
                .then(x.leak.total_cmp(&y.leak))
                .then(x.area.total_cmp(&y.area))
                .then(x.cap.total_cmp(&y.cap))
                .then(latest(x.hold).total_cmp(&latest(y.hold)))
                .then(x.wire.total_cmp(&y.wire))
                .then(Sol::top(y).total_cmp(&Sol::top(x)))
        });
    }

    // Solutions, in order, that no earlier one dominates. The kept ones are
    // filed by load, and a bucket is searched only when its summary allows
    // a dominating member.
    fn filter(candidates: &[Sol], tol: Tolerance, dom: f64, hold: (bool, f64)) -> Vec<Sol> {
        if candidates.len() < 64 {
            let mut kept: Vec<Sol> = Vec::new();
            'next: for c in candidates {
                for k in kept.iter().rev() {
                    if dominates(k, c, tol, dom, hold) {
                        continue 'next;
                    }
                }
                kept.push(*c);
            }
            return kept;
        }
        let span = |value: fn(&Sol) -> f64| {
            let low = candidates.iter().map(value).fold(f64::INFINITY, f64::min);
            let high = candidates
                .iter()
                .map(value)
                .fold(f64::NEG_INFINITY, f64::max);
            (low, ((high - low) / BUCKETS as f64).max(1e-9))
        };
        let (cap_low, cap_width) = span(|c| c.cap);
        let (area_low, area_width) = span(|c| c.area);
        let bin = |value: f64, low: f64, width: f64| {
            (((value - low) / width).floor().max(0.0) as usize).min(BUCKETS - 1)
        };
        let mut buckets: Vec<Bucket> = (0..BUCKETS * BUCKETS).map(|_| Bucket::new()).collect();
        let mut kept: Vec<Sol> = Vec::new();
        'next: for c in candidates {
            let first = if hold.0 {
                bin(c.cap - tol.cap, cap_low, cap_width)
            } else {
                0
            };
            let last = bin(c.cap + tol.cap, cap_low, cap_width);
            let widest = bin(c.area + tol.area, area_low, area_width);
            let ends = c.req.map(|r| r.ends());
            for i in (first..=last).rev() {
                for bucket in buckets[i * BUCKETS..=i * BUCKETS + widest].iter().rev() {
                    if bucket.items.is_empty()
                        || EDGES.iter().any(|&e| {
                            bucket.best_req[e].0 < ends[e].0 - tol.time
                                || bucket.best_req[e].1 < ends[e].1 - tol.time
                                || bucket.least_hold[e] > c.hold[e] + tol.time
                        })
                        || bucket.least_wire > c.wire + tol.time
                    {
                        continue;
                    }
                    for k in bucket.items.iter().rev() {
                        if dominates(k, c, tol, dom, hold) {
                            continue 'next;
                        }
                    }
                }
            }
            buckets[bin(c.cap, cap_low, cap_width) * BUCKETS + bin(c.area, area_low, area_width)]
                .add(c);
            kept.push(*c);
        }
        kept
    }

    // Dominance pruning; past the limit the tolerances are doubled until
    // the set fits, which bounds the work at a small loss of optimality.
    #[allow(clippy::too_many_arguments)]
    fn prune(
        &self,
        mut candidates: Vec<Sol>,
        tol: Tolerance,
        dom: f64,
        hold: (bool, f64),
        limit: usize,
        arena: &mut Vec<Origin>,
        stats: &mut TreeStats,
    ) -> Vec<Sol> {
        Programme::order(&mut candidates);
        let mut kept = Programme::filter(&candidates, tol, dom, hold);
        let mut tol = tol;
        while kept.len() > limit {
            tol = tol.coarser();
            stats.coarsened += 1;
            kept = Programme::filter(&kept, tol, dom, hold);
        }
        for sol in kept.iter_mut() {
            if sol.id == FRESH {
                sol.id = arena.len() as u32;
                arena.push(sol.origin);
            }
        }
        stats.largest_set = stats.largest_set.max(kept.len());
        kept
    }

    // Solutions of the piece that meet every limit at the root, cheapest
    // first, with the record from which each is rebuilt.
    fn solve(
        &self,
        tree: &Tree,
        bound: (u32, f64),
        stats: &mut TreeStats,
    ) -> (Vec<RootChoice>, Vec<Origin>) {
        let settings = tree.settings();
        let tol = Tolerance::default_for(settings);
        let limit = settings.max_solutions.max(1);
        let dom = tree.dom;
        let mut arena = vec![Origin::Leaf];
        let roots = self.root_options(tree);

        // bounds every partial solution must keep
        let first = roots
            .iter()
            .map(|&c| earliest(self.root_at(tree, c, 0.0).0))
            .fold(f64::INFINITY, f64::min);
        let mut cap_limit = roots
            .iter()
            .map(|&c| self.root_at(tree, c, 0.0).3)
            .fold(0.0, f64::max);
        for &s in &self.sites {
            for &c in &tree.sites[s].options {
                cap_limit = cap_limit.max(tree.cap_ceiling(s, c));
            }
        }
        let alive = |sol: &Sol| {
            sol.cap <= cap_limit + 1e-9
                && LN9 * sol.wire <= tree.s_max + 1e-9
                && sol.top() >= first - 1e-9
        };

        let n = self.nodes.len();
        let (lower, hold) = self.hold_reach(tree);
        let mut sets: Vec<Vec<Sol>> = vec![Vec::new(); n];
        for v in (0..n).rev() {
            let node = &self.nodes[v];

            // sinks at the node
            let mut base = Sol {
                cost: 0,
                leak: 0.0,
                area: 0.0,
                cap: node.cap,
                wire: f64::NEG_INFINITY,
                hold: [f64::NEG_INFINITY; 2],
                req: [Req::free(); 2],
                id: 0,
                origin: Origin::Leaf,
            };
            for &k in &node.sinks {
                let sink = &self.sinks[k];
                base.cap += sink.cap;
                for e in EDGES {
                    base.req[e] = base.req[e].meet(&sink.req[e], dom);
                    base.hold[e] = base.hold[e].max(lower[k][e]);
                }
                base.wire = 0.0;
            }
            let mut set = if alive(&base) { vec![base] } else { Vec::new() };

            // branches
            let mut children = node.children.clone();
            children.sort_by_key(|&c| sets[c].len());
            for c in children {
                let mut other = std::mem::take(&mut sets[c]);
                let mut coarse = tol;
                while set.len() * other.len() > MERGE_LIMIT {
                    coarse = coarse.coarser();
                    stats.coarsened += 1;
                    if set.len() > other.len() {
                        set = Programme::filter(&set, coarse, dom, hold[v]);
                    } else {
                        other = Programme::filter(&other, coarse, dom, hold[v]);
                    }
                }
                let mut candidates = Vec::with_capacity(set.len() * other.len());
                for a in &set {
                    for b in &other {
                        let cost = a.cost + b.cost;
                        let area = a.area + b.area;
                        if cost > bound.0 || area > bound.1 + 1e-9 {
                            continue;
                        }
                        let sol = Sol {
                            cost,
                            leak: a.leak + b.leak,
                            area,
                            cap: a.cap + b.cap,
                            wire: a.wire.max(b.wire),
                            hold: [
                                a.hold[RISE].max(b.hold[RISE]),
                                a.hold[FALL].max(b.hold[FALL]),
                            ],
                            req: [
                                a.req[RISE].meet(&b.req[RISE], dom),
                                a.req[FALL].meet(&b.req[FALL], dom),
                            ],
                            id: FRESH,
                            origin: Origin::Merge(a.id, b.id),
                        };
                        if alive(&sol) {
                            candidates.push(sol);
                        }
                    }
                }
                set = self.prune(candidates, tol, dom, hold[v], limit, &mut arena, stats);
            }

            // a cell at the site
            if node.site != NONE {
                set = self.place(
                    tree,
                    node.site,
                    set,
                    bound,
                    (tol, hold[v]),
                    limit,
                    &mut arena,
                    stats,
                    &alive,
                );
            }

            // the wire above
            if v != 0 {
                for sol in set.iter_mut() {
                    let d = node.r * sol.cap + node.k;
                    sol.cap += node.c;
                    for e in EDGES {
                        sol.req[e] = sol.req[e].shift(d, tree.rise, dom);
                        sol.hold[e] -= d;
                    }
                    sol.wire += d;
                }
                set.retain(|sol| alive(sol));
            }
            sets[v] = set;
        }

        // the root's cell
        let mut choices = Vec::new();
        for &option in &roots {
            let (bins, leak, area) = match option {
                Some(c) => (
                    self.bins[c],
                    tree.cells.list[c].leakage,
                    tree.cells.list[c].area,
                ),
                None => (0, 0.0, 0.0),
            };
            for sol in &sets[0] {
                let cost = sol.cost + bins;
                if cost > bound.0 || sol.area + area > bound.1 + 1e-9 {
                    continue;
                }
                let (arrival, s, early, ceiling) = self.root_at(tree, option, sol.cap);
                if sol.cap > ceiling + 1e-9
                    || latest(s).hypot(LN9 * sol.wire.max(0.0)) > tree.s_max + 1e-9
                {
                    continue;
                }
                let margin = EDGES
                    .iter()
                    .map(|&e| sol.req[e].eval(s[e]) - arrival[e])
                    .fold(f64::INFINITY, f64::min);
                if margin < -1e-9 || EDGES.iter().any(|&e| early[e] < sol.hold[e] - 1e-9) {
                    continue;
                }
                choices.push(RootChoice {
                    cost,
                    leak: sol.leak + leak,
                    area: sol.area + area,
                    cell: option,
                    id: sol.id,
                    margin,
                });
            }
        }
        choices.sort_by(|x, y| {
            x.cost
                .cmp(&y.cost)
                .then(x.leak.total_cmp(&y.leak))
                .then(x.area.total_cmp(&y.area))
                .then(y.margin.total_cmp(&x.margin))
        });
        (choices, arena)
    }

    #[allow(clippy::too_many_arguments)]
    fn place(
        &self,
        tree: &Tree,
        site: usize,
        set: Vec<Sol>,
        bound: (u32, f64),
        (tol, hold): (Tolerance, (bool, f64)),
        limit: usize,
        arena: &mut Vec<Origin>,
        stats: &mut TreeStats,
        alive: &dyn Fn(&Sol) -> bool,
    ) -> Vec<Sol> {
        let s = &tree.sites[site];
        let mut candidates = if s.fixed { Vec::new() } else { set.clone() };
        for &cell in &s.options {
            let mut mine: Vec<Sol> = Vec::new();
            let c = &tree.cells.list[cell];
            let bins = self.bins[cell];
            let ceiling = tree.cap_ceiling(site, cell);
            let mut cache: HashMap<u64, At> = HashMap::new();
            let mut last = u64::MAX;
            for sol in &set {
                let cost = sol.cost + bins;
                let area = sol.area + c.area;
                if cost > bound.0 || area > bound.1 + 1e-9 || sol.cap > ceiling + 1e-9 {
                    continue;
                }
                let key = sol.cap.to_bits();
                if key != last {
                    cache
                        .entry(key)
                        .or_insert_with(|| self.at(tree, cell, sol.cap));
                    last = key;
                }
                let at = &cache[&key];
                if at.worst.hypot(LN9 * sol.wire.max(0.0)) > tree.s_max + 1e-9 {
                    continue;
                }
                let mut req = [Req::free(); 2];
                let mut hold = [0.0; 2];
                for e in EDGES {
                    let from = c.input_edge(e);
                    req[from] = at.before(e, &sol.req[e]);
                    hold[from] = sol.hold[e] - at.least[e];
                }
                let placed = Sol {
                    cost,
                    leak: sol.leak + c.leakage,
                    area,
                    cap: c.cap[SLOW],
                    wire: 0.0,
                    hold,
                    req,
                    id: FRESH,
                    origin: Origin::Cell(sol.id, site as u32, cell as u32),
                };
                if alive(&placed) {
                    mine.push(placed);
                }
            }

            // One cell's solutions share load and wire, so those of equal
            // cost and area are cut to the ones of best required times and
            // lower limits first.
            let covers = |g: &Sol, x: &Sol| {
                EDGES.iter().all(|&e| {
                    g.hold[e] <= x.hold[e] + tol.time
                        && g.req[e].covers(&x.req[e], tol.time, tree.dom)
                })
            };
            let mut groups: HashMap<(u32, u64), Vec<Sol>> = HashMap::new();
            for sol in mine {
                let key = (sol.cost, sol.area.to_bits());
                let group = groups.entry(key).or_default();
                if group.iter().any(|g| covers(g, &sol)) {
                    continue;
                }
                group.retain(|g| !covers(&sol, g));
                group.push(sol);
            }
            let mut mine: Vec<Sol> = groups.into_values().flatten().collect();
            Programme::order(&mut mine);
            candidates.extend(Programme::filter(&mine, tol, tree.dom, hold));
        }
        self.prune(candidates, tol, tree.dom, hold, limit, arena, stats)
    }

    // Lower limits that some choice of cells could break, judged against
    // the earliest that each sink can be reached: the root's least delay
    // and Elmore delay with the least load below every wire. The rest are
    // dropped. For each node, whether such a limit lies outside its
    // subtree, and how fast its arrival can fall with its load: the
    // steepest driver above it plus the wire resistance in between.
    fn hold_reach(&self, tree: &Tree) -> (Vec<[f64; 2]>, Vec<(bool, f64)>) {
        let n = self.nodes.len();
        let cells = &tree.cells.list;
        // least loads
        let mut least_load = vec![0.0; n];
        let mut least_up = vec![0.0; n];
        for v in (0..n).rev() {
            let node = &self.nodes[v];
            let mut sum = node.cap + node.sinks.iter().map(|&k| self.sinks[k].cap).sum::<f64>();
            for &c in &node.children {
                sum += self.nodes[c].c + least_up[c];
            }
            least_load[v] = sum;
            least_up[v] = sum;
            if node.site != NONE {
                let site = &tree.sites[node.site];
                let smallest = site
                    .options
                    .iter()
                    .map(|&c| cells[c].cap[SLOW])
                    .fold(f64::INFINITY, f64::min);
                least_up[v] = if site.fixed {
                    smallest
                } else {
                    sum.min(smallest)
                };
            }
        }
        // earliest arrivals and their sensitivity to load
        let roots = self.root_options(tree);
        let mut soonest = vec![0.0; n];
        soonest[0] = roots
            .iter()
            .map(|&c| earliest(self.root_at(tree, c, least_load[0]).2))
            .fold(f64::INFINITY, f64::min);
        let mut sense = vec![0.0; n];
        sense[0] = roots
            .iter()
            .map(|&c| match c {
                Some(c) => cells[c].least_slope(),
                None => tree.driver.least_slope(),
            })
            .fold(0.0, f64::max);
        for v in 1..n {
            let node = &self.nodes[v];
            let p = node.parent;
            soonest[v] = soonest[p] + node.r * least_up[v] + node.k;
            let above = &self.nodes[p];
            let mut steepest = sense[p];
            if p != 0 && above.site != NONE {
                let site = &tree.sites[above.site];
                let own = site
                    .options
                    .iter()
                    .map(|&c| cells[c].least_slope())
                    .fold(0.0, f64::max);
                steepest = if site.fixed { own } else { steepest.max(own) };
            }
            sense[v] = steepest + node.r;
        }
        // limits that can bind
        let mut lower = vec![[f64::NEG_INFINITY; 2]; self.sinks.len()];
        let mut binding = vec![0usize; n];
        for v in 0..n {
            for &k in &self.nodes[v].sinks {
                let mut binds = false;
                for e in EDGES {
                    if self.sinks[k].lower[e] > soonest[v] - 1e-9 {
                        lower[k][e] = self.sinks[k].lower[e];
                        binds = true;
                    }
                }
                if binds {
                    binding[v] += 1;
                }
            }
        }
        let mut below = binding.clone();
        for v in (1..n).rev() {
            below[self.nodes[v].parent] += below[v];
        }
        let total = below[0];
        let hold = (0..n).map(|v| (below[v] < total, sense[v])).collect();
        (lower, hold)
    }
}

struct Bucket {
    items: Vec<Sol>,
    // best required times at 0 and at dom
    best_req: [(f64, f64); 2],
    least_hold: [f64; 2],
    least_wire: f64,
}

impl Bucket {
    fn new() -> Bucket {
        Bucket {
            items: Vec::new(),
            best_req: [(f64::NEG_INFINITY, f64::NEG_INFINITY); 2],
            least_hold: [f64::INFINITY; 2],
            least_wire: f64::INFINITY,
        }
    }

    fn add(&mut self, sol: &Sol) {
        for e in EDGES {
            let (start, end) = sol.req[e].ends();
            self.best_req[e].0 = self.best_req[e].0.max(start);
            self.best_req[e].1 = self.best_req[e].1.max(end);
            self.least_hold[e] = self.least_hold[e].min(sol.hold[e]);
        }
        self.least_wire = self.least_wire.min(sol.wire);
        self.items.push(*sol);
    }
}

// Cells chosen by one solution, by site.
fn choices_of(arena: &[Origin], id: u32) -> Vec<(usize, usize)> {
    let mut found = Vec::new();
    let mut stack = vec![id];
    while let Some(id) = stack.pop() {
        match arena[id as usize] {
            Origin::Leaf => {}
            Origin::Merge(a, b) => {
                stack.push(a);
                stack.push(b);
            }
            Origin::Cell(child, site, cell) => {
                found.push((site as usize, cell as usize));
                stack.push(child);
            }
        }
    }
    found
}

// ============================================================================
// Solving a tree
// ============================================================================

struct Outcome {
    config: Vec<Option<usize>>,
    declines: Vec<Decline>,
}

impl<'c> Tree<'c> {
    fn region_label(&self, region: usize) -> String {
        let r = &self.regions[region];
        if r.stage == 0 {
            self.label.clone()
        } else {
            self.node_label(r.root)
        }
    }

    // Sites whose cells a piece decides: its own sites and the cell at its
    // root, where that is a cut repeater.
    fn decided(&self, region: usize) -> Vec<usize> {
        let r = &self.regions[region];
        let mut sites = r.sites.clone();
        if r.stage != 0 {
            sites.push(self.fine.site[r.root]);
        }
        sites
    }

    fn below(&self, region: usize) -> Vec<usize> {
        let mut found = Vec::new();
        let mut stack: Vec<usize> = self.regions[region]
            .cuts
            .iter()
            .map(|&s| self.sites[s].region)
            .collect();
        while let Some(r) = stack.pop() {
            found.push(r);
            stack.extend(self.regions[r].cuts.iter().map(|&s| self.sites[s].region));
        }
        found
    }

    fn leakage_of(&self, config: &[Option<usize>], sites: &[usize]) -> (f64, f64) {
        let mut leak = 0.0;
        let mut area = 0.0;
        for &s in sites {
            if let Some(c) = config[s] {
                leak += self.cells.list[c].leakage;
                area += self.cells.list[c].area;
            }
        }
        (leak, area)
    }

    fn solve(&self, stats: &mut TreeStats) -> Outcome {
        let present_config = self.present_config();
        let all = self.fine.preorder(0, &|_| false);
        let present = self.time(SLOW, &present_config, &all, Drive::Tree, false);
        let count = self.regions.len();
        let mut declines = Vec::new();

        // present delays in the programme's model, top down
        let mut programmes: Vec<Programme> =
            (0..count).map(|r| Programme::build(self, r)).collect();
        type Edges = ([f64; 2], [f64; 2], [f64; 2]);
        let mut cut_model: HashMap<usize, Edges> = HashMap::new();
        let mut pin_model: HashMap<usize, Edges> = HashMap::new();
        for (r, programme) in programmes.iter_mut().enumerate() {
            if self.regions[r].stage != 0 {
                programme.root_in = cut_model[&programme.root_site];
            }
            let run = programme.model(self, &present_config);
            for (k, sink) in programme.sinks.iter().enumerate() {
                let value = (run.arr[k], run.early[k], run.slew[k]);
                if sink.cut != NONE {
                    cut_model.insert(sink.cut, value);
                } else {
                    pin_model.insert(sink.pin, value);
                }
            }
        }

        // pieces bottom up
        let mut config = present_config.clone();
        let mut room: HashMap<usize, (f64, f64)> = HashMap::new();
        let mut loads: HashMap<usize, f64> = HashMap::new();
        for r in (0..count).rev() {
            stats.subtrees += 1;
            let region = &self.regions[r];
            let decided = self.decided(r);
            let (present_leak, present_area) = self.leakage_of(&present_config, &decided);
            let present_drive = self.drive(r, &present_config, &present);
            let mut chosen: Option<(Vec<Option<usize>>, Verdict)> = None;
            let mut refusal: Option<(&'static str, String)> = None;
            let programme = &mut programmes[r];

            if region.too_big {
                refusal = Some((
                    "no_option",
                    format!(
                        "{} sinks and {} repeaters beyond the {} sinks and {} sites solved whole",
                        region.sinks.len() + region.cuts.len(),
                        region.sites.len(),
                        self.settings().max_sinks,
                        self.settings().max_sites
                    ),
                ));
            } else if present_leak > 0.0 {
                // limits of the sinks
                for sink in programme.sinks.iter_mut() {
                    if sink.cut == NONE {
                        let (arr, early, slew) = pin_model[&sink.pin];
                        let h = self.headroom(sink.pin);
                        sink.limit_pin(self.est, h, arr, early, slew, self.dom);
                    } else {
                        let (arr, early, slew) = cut_model[&sink.cut];
                        let cell = &self.cells.list[config[sink.cut].unwrap()];
                        let load = loads.get(&sink.cut).copied().unwrap_or(0.0);
                        let room = room
                            .get(&sink.cut)
                            .copied()
                            .unwrap_or((f64::INFINITY, f64::INFINITY));
                        sink.limit_cut(cell, load, room, arr, early, slew, self.dom);
                    }
                }
                // leakage bins and bounds
                let bin =
                    (self.settings().bin_fraction * present_leak).max(self.settings().bin_floor);
                for (c, cell) in self.cells.list.iter().enumerate() {
                    programme.bins[c] = ((cell.leakage / bin).round() as u32).max(1);
                }
                let present_bins: u32 = decided
                    .iter()
                    .filter_map(|&s| present_config[s])
                    .map(|c| programme.bins[c])
                    .sum();
                let bound = (present_bins.saturating_sub(1), present_area);
                // cheapest first, each timed again
                let (roots, arena) = programme.solve(self, bound, stats);
                let mut tried = 0;
                for root in &roots {
                    if root.leak >= present_leak - 1e-9 {
                        continue;
                    }
                    if tried >= self.settings().retimed {
                        break;
                    }
                    tried += 1;
                    let mut trial = config.clone();
                    for &s in &region.sites {
                        trial[s] = None;
                    }
                    for (s, c) in choices_of(&arena, root.id) {
                        trial[s] = Some(c);
                    }
                    if let Some(cell) = root.cell {
                        trial[programme.root_site] = Some(cell);
                    }
                    let new_drive = self.drive(r, &trial, &present);
                    let verdict = self.verify(
                        &region.nodes,
                        true,
                        &present_config,
                        &trial,
                        present_drive,
                        new_drive,
                        &room,
                        &loads,
                    );
                    match verdict.reason {
                        None => {
                            chosen = Some((trial, verdict));
                            break;
                        }
                        Some(reason) => {
                            if refusal.is_none() {
                                refusal = Some((reason, verdict.detail.clone()));
                            }
                        }
                    }
                }
                if roots.is_empty() && refusal.is_none() {
                    refusal = Some((
                        "no_option",
                        format!(
                            "no tree of less leakage meets every limit ({} sites)",
                            region.sites.len()
                        ),
                    ));
                }
            }

            // otherwise the piece stays as it is, with its pieces below as
            // they became, or, failing that, the whole branch stays
            let (next, verdict) = match chosen {
                Some(found) => {
                    stats.subtrees_solved += 1;
                    found
                }
                None => {
                    if let Some((reason, detail)) = refusal {
                        declines.push(
                            Decline::new(&self.region_label(r), "rebuild_tree", reason)
                                .at("-", detail),
                        );
                    }
                    let mut kept = config.clone();
                    for &s in &decided {
                        kept[s] = present_config[s];
                    }
                    let drive = self.drive(r, &kept, &present);
                    let verdict = self.verify(
                        &region.nodes,
                        true,
                        &present_config,
                        &kept,
                        present_drive,
                        drive,
                        &room,
                        &loads,
                    );
                    if verdict.reason.is_none() {
                        (kept, verdict)
                    } else {
                        self.restore_branch(
                            r,
                            &mut kept,
                            &present_config,
                            &present,
                            &mut room,
                            &mut loads,
                        );
                        let drive = self.drive(r, &kept, &present);
                        let verdict = self.verify(
                            &region.nodes,
                            true,
                            &present_config,
                            &kept,
                            present_drive,
                            drive,
                            &room,
                            &loads,
                        );
                        (kept, verdict)
                    }
                }
            };
            config = next;
            if region.stage != 0 {
                let site = self.fine.site[region.root];
                room.insert(site, (verdict.setup_room, verdict.hold_room));
                loads.insert(site, verdict.load);
            }
        }
        Outcome { config, declines }
    }

    // Puts every piece below `region` back as it is, with the headroom that
    // each then leaves to the piece above.
    fn restore_branch(
        &self,
        region: usize,
        config: &mut [Option<usize>],
        present_config: &[Option<usize>],
        present: &Timed,
        room: &mut HashMap<usize, (f64, f64)>,
        loads: &mut HashMap<usize, f64>,
    ) {
        let mut below = self.below(region);
        below.sort_unstable();
        for &r in &below {
            for s in self.decided(r) {
                config[s] = present_config[s];
            }
        }
        for &r in below.iter().rev() {
            let drive = self.drive(r, present_config, present);
            let verdict = self.verify(
                &self.regions[r].nodes,
                true,
                present_config,
                present_config,
                drive,
                drive,
                room,
                loads,
            );
            let site = self.fine.site[self.regions[r].root];
            room.insert(site, (verdict.setup_room, verdict.hold_room));
            loads.insert(site, verdict.load);
        }
    }
}

// ============================================================================
// Edits
// ============================================================================

// Names of new cells and nets, kept unique across the trees of one call.
#[derive(Default)]
struct Names {
    instances: HashSet<String>,
    nets: HashSet<String>,
}

impl Names {
    fn fresh(taken: &dyn Fn(&str) -> bool, used: &mut HashSet<String>, base: String) -> String {
        let mut name = base.clone();
        let mut k = 1;
        while taken(&name) || used.contains(&name) {
            name = format!("{}_{}", base, k);
            k += 1;
        }
        used.insert(name.clone());
        name
    }
}

fn flipped(orient: &str) -> &str {
    match orient {
        "R0" => "MX",
        "MX" => "R0",
        "MY" => "R180",
        "R180" => "MY",
        other => other,
    }
}

struct New {
    inst: String,
    net: String,
}

impl<'c> Tree<'c> {
    fn site_of_stage(&self, stage: usize) -> usize {
        self.sites
            .iter()
            .position(|s| s.kind == SiteKind::Member(stage))
            .unwrap_or(NONE)
    }

    // Lower-left corner and orientation of a new cell at a route point,
    // snapped to the site grid and rows of the core.
    fn place_cell(&self, v: usize, cell: usize) -> (i64, i64, String) {
        let design = self.est.design;
        let c = &self.cells.list[cell];
        let row = design.row_height;
        let site = design.site_width;
        let dbu = design.dbu.max(1) as f64;
        let width = design
            .instances
            .iter()
            .find(|i| {
                i.master == c.name
                    && is_live(
                        design,
                        design.inst_by_name.get(&i.name).copied().unwrap_or(0),
                    )
            })
            .map(|i| i.width as f64)
            .unwrap_or_else(|| {
                if row > 0 {
                    c.area * dbu * dbu / row as f64
                } else {
                    0.0
                }
            });
        let height = if row > 0 { row as f64 } else { 0.0 };
        let (px, py) = self.fine.pos[v];
        let mut x = px - width / 2.0;
        let mut y = py - height / 2.0;
        let core = design.core;
        if site > 0 {
            x = core[0] as f64 + ((x - core[0] as f64) / site as f64).round() * site as f64;
        }
        if row > 0 {
            y = core[1] as f64 + ((y - core[1] as f64) / row as f64).round() * row as f64;
        }
        if core[2] > core[0] && core[3] > core[1] {
            x = x.clamp(core[0] as f64, (core[2] as f64 - width).max(core[0] as f64));
            y = y.clamp(
                core[1] as f64,
                (core[3] as f64 - height).max(core[1] as f64),
            );
        }
        let (x, y) = (x.round() as i64, y.round() as i64);
        let reference = design.pins[self.stages[0].pin]
            .inst
            .map(|i| &design.instances[i]);
        let orient = match reference {
            Some(r) if row > 0 => {
                let same =
                    ((r.y - core[1]).div_euclid(row) - (y - core[1]).div_euclid(row)) % 2 == 0;
                if same {
                    r.orient.clone()
                } else {
                    flipped(&r.orient).to_string()
                }
            }
            Some(r) => r.orient.clone(),
            None => "R0".to_string(),
        };
        (x, y, orient)
    }

    // Pins a stage drives in a given choice of cells: sinks, and the input
    // of every cell that ends it.
    fn stage_loads(
        &self,
        config: &[Option<usize>],
        start: usize,
        new: &HashMap<usize, New>,
    ) -> Vec<String> {
        let names = &self.est.graph.names;
        let mut loads = Vec::new();
        let mut stack: Vec<usize> = self.fine.children[start].iter().rev().copied().collect();
        while let Some(v) = stack.pop() {
            for &pin in &self.fine.pins[v] {
                loads.push(names[pin].clone());
            }
            let s = self.fine.site[v];
            if s != NONE {
                if let Some(cell) = config[s] {
                    match self.member(s) {
                        Some(m) => loads.push(names[m.input].clone()),
                        None => {
                            loads.push(format!("{}/{}", new[&s].inst, self.cells.list[cell].input))
                        }
                    }
                    continue;
                }
            }
            stack.extend(self.fine.children[v].iter().rev().copied());
        }
        loads
    }

    // The node that drives the stage holding v: the root or a cell site
    // with a cell.
    fn stage_driver(&self, config: &[Option<usize>], v: usize, skip_new: bool) -> usize {
        let mut u = self.fine.parent[v];
        loop {
            if u == 0 {
                return 0;
            }
            let s = self.fine.site[u];
            if s != NONE
                && config[s].is_some()
                && !(skip_new && self.sites[s].kind == SiteKind::Pitch)
            {
                return u;
            }
            u = self.fine.parent[u];
        }
    }

    fn net_driven_by(&self, node: usize, new: &HashMap<usize, New>) -> String {
        let design = self.est.design;
        if node == 0 {
            return design.nets[self.stages[0].net].name.clone();
        }
        let s = self.fine.site[node];
        match self.sites[s].kind {
            SiteKind::Member(stage) => design.nets[self.stages[stage].net].name.clone(),
            SiteKind::Pitch => new[&s].net.clone(),
        }
    }

    fn edits(
        &self,
        config: &[Option<usize>],
        group: u32,
        names: &mut Names,
    ) -> (Vec<EditLine>, HashMap<usize, New>) {
        let design = self.est.design;
        let lib = self.est.lib;
        let mut lines = Vec::new();
        let order = self.fine.preorder(0, &|_| false);

        // names of the new cells, in route order
        let mut new: HashMap<usize, New> = HashMap::new();
        let mut k = 0;
        for &v in &order {
            let s = self.fine.site[v];
            if s != NONE && self.sites[s].kind == SiteKind::Pitch && config[s].is_some() {
                let inst = Names::fresh(
                    &|n| design.inst_by_name.contains_key(n),
                    &mut names.instances,
                    format!("reclaim_tree{}_buf{}", group, k),
                );
                let net = Names::fresh(
                    &|n| design.net_by_name.contains_key(n),
                    &mut names.nets,
                    format!("reclaim_tree{}_net{}", group, k),
                );
                new.insert(s, New { inst, net });
                k += 1;
            }
        }

        // kept repeaters of another master
        for (s, site) in self.sites.iter().enumerate() {
            let (Some(m), Some(cell), Some(present)) = (self.member(s), config[s], site.present)
            else {
                continue;
            };
            if cell == present {
                continue;
            }
            let inst = &design.instances[m.inst];
            let old = &self.cells.list[present];
            let fresh = &self.cells.list[cell];
            let same_footprint = (old.area - fresh.area).abs() <= 1e-9
                && lib
                    .vt_siblings
                    .get(&old.master)
                    .is_none_or(|g| g.contains(&fresh.master));
            let edit = if same_footprint {
                Edit::Swap {
                    inst: inst.name.clone(),
                    old: old.name.clone(),
                    new: fresh.name.clone(),
                }
            } else {
                Edit::Resize {
                    inst: inst.name.clone(),
                    old: old.name.clone(),
                    new: fresh.name.clone(),
                    x: inst.x,
                    y: inst.y,
                    orient: inst.orient.clone(),
                }
            };
            lines.push(EditLine { group, edit });
        }

        // repeaters removed, deepest first, so that each keeps its own input net
        for stage in (1..self.stages.len()).rev() {
            let s = self.site_of_stage(stage);
            if config[s].is_some() {
                continue;
            }
            let m = self.stages[stage].member.as_ref().unwrap();
            lines.push(EditLine {
                group,
                edit: Edit::RemoveBuffer {
                    inst: design.instances[m.inst].name.clone(),
                    master: design.instances[m.inst].master.clone(),
                    kept_net: design.nets[self.stages[self.stages[stage].parent].net]
                        .name
                        .clone(),
                    removed_net: design.nets[self.stages[stage].net].name.clone(),
                },
            });
        }

        // new buffers, deepest first, each taking its loads from the net of
        // the nearest cell above that exists
        for &v in order.iter().rev() {
            let s = self.fine.site[v];
            let Some(n) = new.get(&s) else { continue };
            let cell = config[s].unwrap();
            let (x, y, orient) = self.place_cell(v, cell);
            let above = self.stage_driver(config, v, true);
            lines.push(EditLine {
                group,
                edit: Edit::InsertBuffer {
                    inst: n.inst.clone(),
                    master: self.cells.list[cell].name.clone(),
                    x,
                    y,
                    orient,
                    driving_net: self.net_driven_by(above, &new),
                    new_net: n.net.clone(),
                    loads: self.stage_loads(config, v, &new),
                },
            });
        }

        // nets kept whose pins changed
        let mut drivers = vec![0];
        for stage in 1..self.stages.len() {
            let s = self.site_of_stage(stage);
            if config[s].is_some() {
                drivers.push(self.sites[s].node);
            }
        }
        let present = self.present_config();
        let none = HashMap::new();
        for v in drivers {
            let mut before = self.stage_loads(&present, v, &none);
            let mut after = self.stage_loads(config, v, &new);
            before.sort();
            after.sort();
            if before != after {
                lines.push(EditLine {
                    group,
                    edit: Edit::Reroute {
                        net: self.net_driven_by(v, &new),
                    },
                });
            }
        }
        (lines, new)
    }

    // ------------------------------------------------------------------------
    // Effect for the batch estimate
    // ------------------------------------------------------------------------

    fn stage_rc(
        &self,
        corner: usize,
        config: &[Option<usize>],
        start: usize,
        new: &HashMap<usize, New>,
    ) -> (String, Rc) {
        let names = &self.est.graph.names;
        let mut rc = Rc::default();
        let mut local: HashMap<usize, usize> = HashMap::new();
        let driver_pin = if start == 0 {
            names[self.stages[0].pin].clone()
        } else {
            let s = self.fine.site[start];
            match self.member(s) {
                Some(m) => names[m.output].clone(),
                None => format!(
                    "{}/{}",
                    new[&s].inst,
                    self.cells.list[config[s].unwrap()].output
                ),
            }
        };
        local.insert(start, 0);
        rc.cap.push(if start == 0 {
            self.fine.cap[0][corner]
        } else {
            0.0
        });
        rc.pins.push((driver_pin, 0));
        let mut stack: Vec<usize> = self.fine.children[start].iter().rev().copied().collect();
        while let Some(v) = stack.pop() {
            let k = rc.cap.len();
            local.insert(v, k);
            rc.cap.push(self.fine.cap[v][corner]);
            rc.res
                .push((local[&self.fine.parent[v]], k, self.fine.r[v][corner]));
            for &pin in &self.fine.pins[v] {
                rc.pins.push((names[pin].clone(), k));
            }
            let s = self.fine.site[v];
            if s != NONE {
                if let Some(cell) = config[s] {
                    let pin = match self.member(s) {
                        Some(m) => names[m.input].clone(),
                        None => format!("{}/{}", new[&s].inst, self.cells.list[cell].input),
                    };
                    rc.pins.push((pin, k));
                    continue;
                }
            }
            stack.extend(self.fine.children[v].iter().rev().copied());
        }
        (self.net_driven_by(start, new), rc)
    }

    fn effect(&self, config: &[Option<usize>], new: &HashMap<usize, New>) -> Effect {
        let design = self.est.design;
        let present_config = self.present_config();
        let all = self.fine.preorder(0, &|_| false);
        let mut effect = Effect::default();
        let members: Vec<usize> = (0..self.sites.len())
            .filter(|&s| self.member(s).is_some())
            .collect();
        let (leak_p, area_p) =
            self.leakage_of(&present_config, &(0..self.sites.len()).collect::<Vec<_>>());
        let (leak_n, area_n) = self.leakage_of(config, &(0..self.sites.len()).collect::<Vec<_>>());
        effect.leakage = leak_n - leak_p;
        effect.area = area_n - area_p;
        effect.nets = self.stages.iter().map(|s| s.net).collect();
        effect.insts = members
            .iter()
            .map(|&s| self.member(s).unwrap().inst)
            .collect();

        for corner in [SLOW, FAST] {
            // arrival changes
            let p = self.time(corner, &present_config, &all, Drive::Tree, false);
            let n = self.time(corner, config, &all, Drive::Tree, false);
            let mut change: HashMap<usize, (f64, f64)> = HashMap::new();
            let mut add = |pin: usize, late: f64, early: f64| {
                let e = change.entry(pin).or_insert((0.0, 0.0));
                e.0 += late;
                e.1 += early;
            };
            let driver = self.stages[0].pin;
            let (n_root, p_root) = (
                (latest(n.out_arr[0]), earliest(n.out_soon[0])),
                (latest(p.out_arr[0]), earliest(p.out_soon[0])),
            );
            let (drive_late, drive_early) = (n_root.0 - p_root.0, n_root.1 - p_root.1);
            add(driver, drive_late, drive_early);
            let mut local = drive_late.max(0.0);
            for &v in &all {
                for &pin in &self.fine.pins[v] {
                    let late = (latest(n.arr[v]) - n_root.0) - (latest(p.arr[v]) - p_root.0);
                    let early = (earliest(n.soon[v]) - n_root.1) - (earliest(p.soon[v]) - p_root.1);
                    add(pin, late, early);
                    local = local.max(late + drive_late);

                    // The sink's own arcs at the new slew count at the sink pin
                    // itself, so that only paths through this input carry
                    // them.
                    let (late_n, early_n) = sink_cell(self.est, corner, pin, latest(n.slew[v]));
                    let (late_p, early_p) = sink_cell(self.est, corner, pin, latest(p.slew[v]));
                    add(pin, late_n - late_p, early_n - early_p);
                    effect.electric[corner].push(Electric {
                        pin,
                        check: Check::Slew,
                        value: latest(n.slew[v]),
                        limit: None,
                        joined: true,
                    });
                }
            }
            effect.local[corner] = local;
            let mut deltas: Vec<Delta> = change
                .into_iter()
                .filter(|(_, (l, e))| l.abs() > 1e-9 || e.abs() > 1e-9)
                .map(|(pin, (late, early))| Delta { pin, late, early })
                .collect();
            deltas.sort_by_key(|d| d.pin);
            effect.deltas[corner] = deltas;

            // drivers that stay
            effect.electric[corner].push(Electric {
                pin: driver,
                check: Check::Cap,
                value: n.load[0],
                limit: None,
                joined: false,
            });
            effect.electric[corner].push(Electric {
                pin: driver,
                check: Check::Slew,
                value: latest(n.out_slew[0]),
                limit: None,
                joined: true,
            });
            for &s in &members {
                if config[s].is_none() {
                    continue;
                }
                let m = self.member(s).unwrap();
                let v = self.sites[s].node;
                effect.electric[corner].push(Electric {
                    pin: m.output,
                    check: Check::Cap,
                    value: n.load[v],
                    limit: None,
                    joined: false,
                });
                effect.electric[corner].push(Electric {
                    pin: m.output,
                    check: Check::Slew,
                    value: latest(n.out_slew[v]),
                    limit: None,
                    joined: true,
                });
                effect.electric[corner].push(Electric {
                    pin: m.input,
                    check: Check::Slew,
                    value: latest(n.slew[v]),
                    limit: None,
                    joined: true,
                });
            }
        }

        // route models of the nets after the rebuild, and before it
        let mut starts = vec![0];
        for (s, site) in self.sites.iter().enumerate() {
            if config[s].is_some() {
                starts.push(site.node);
            }
        }
        for start in starts {
            let (net, slow) = self.stage_rc(SLOW, config, start, new);
            let (_, fast) = self.stage_rc(FAST, config, start, new);
            effect.annotate.push((net, [slow, fast]));
        }
        for stage in &self.stages {
            effect.restore.push((
                design.nets[stage.net].name.clone(),
                [self.est.rc(SLOW, stage.net), self.est.rc(FAST, stage.net)],
            ));
        }
        effect
    }
}

// ============================================================================
// Entry point
// ============================================================================

// Rebuilds every unprotected repeater tree of the design for least TT
// leakage within each sink's limits.
//
// The context holds the estimator of the design as it stands (library,
// design, graph, present slews and loads per corner, the start's
// parasitics and the overlay of nets rebuilt so far), the protection and
// roles (hold cells and port buffers end a tree), the dont_use patterns,
// each pin's least setup and hold headroom over the four scenes (see
// `headrooms`), the timer views whose max_slew and max_cap apply, and
// optionally the driver pins of the only trees to solve.
//
// Each rebuilt tree comes back with its own group number, counted up from
// group_start, its lines in replay order (master changes, removals deepest
// first, insertions deepest first, reroutes) and its effect for the batch
// estimate: arrival changes at the driver and sinks, electrical values,
// route models of the nets after and before, area and leakage. `edits`
// holds every tree's lines in order. A tree or piece left as it is gets a
// decline row with its reason.
pub fn rebuild_trees(ctx: &TreeContext, group_start: u32) -> TreeResult {
    let started = Instant::now();
    let mut result = TreeResult::default();
    let mut cells = Cells::new(ctx.estimator, ctx.patterns);
    let found = find_trees(ctx);
    for stages in &found {
        for stage in stages.iter().skip(1) {
            let m = stage.member.as_ref().unwrap();
            if let Some(master) = ctx.estimator.masters[m.inst] {
                cells.present(ctx.estimator, master);
            }
        }
    }
    // solved side by side
    let cells = cells;
    let solved = side_by_side(found, ctx.settings.threads, |stages| {
        solve_tree(ctx, &cells, stages)
    });

    // names and groups in tree order, so that a run is repeatable
    let mut names = Names::default();
    let mut group = group_start;
    for tree in solved {
        result.stats.add(&tree.stats);
        result.declines.extend(tree.declines);
        let Some((tree, config)) = tree.rebuilt else {
            continue;
        };
        let every: Vec<usize> = (0..tree.sites.len()).collect();
        let present = tree.present_config();
        let (leak_p, area_p) = tree.leakage_of(&present, &every);
        let (leak_n, area_n) = tree.leakage_of(&config, &every);
        let (lines, new) = tree.edits(&config, group, &mut names);
        let effect = tree.effect(&config, &new);
        let count = |config: &[Option<usize>]| config.iter().filter(|c| c.is_some()).count();
        result.stats.rebuilt += 1;
        result.stats.leakage_saved += leak_p - leak_n;
        result.stats.area_saved += area_p - area_n;
        result.edits.extend(lines.iter().cloned());
        result.trees.push(RebuiltTree {
            group,
            label: tree.label.clone(),
            lines,
            effect,
            leakage_before: leak_p,
            leakage_after: leak_n,
            area_before: area_p,
            area_after: area_n,
            cells_before: count(&present),
            cells_after: count(&config),
        });
        group += 1;
    }
    result.stats.seconds = started.elapsed().as_secs_f64();
    result
}

impl TreeStats {
    fn add(&mut self, other: &TreeStats) {
        self.trees += other.trees;
        self.subtrees += other.subtrees;
        self.subtrees_solved += other.subtrees_solved;
        self.sinks += other.sinks;
        self.sites += other.sites;
        self.largest_set = self.largest_set.max(other.largest_set);
        self.coarsened += other.coarsened;
    }
}

struct Solved<'c> {
    rebuilt: Option<(Tree<'c>, Vec<Option<usize>>)>,
    declines: Vec<Decline>,
    stats: TreeStats,
}

fn solve_tree<'c>(ctx: &'c TreeContext<'c>, cells: &'c Cells, stages: Vec<Stage>) -> Solved<'c> {
    let est = ctx.estimator;
    let label = est.graph.names[stages[0].pin].clone();
    let decline = |reason: &'static str, detail: String| {
        Decline::new(&label, "rebuild_tree", reason).at("-", detail)
    };
    let mut solved = Solved {
        rebuilt: None,
        declines: Vec::new(),
        stats: TreeStats {
            trees: 1,
            ..Default::default()
        },
    };
    let (fine, sites) = match build_route(est, &stages) {
        Ok(found) => found,
        Err(message) => {
            solved.declines.push(decline("unannotated", message));
            return solved;
        }
    };
    let tree = match Tree::new(ctx, cells, stages, fine, sites) {
        Ok(tree) => tree,
        Err(message) => {
            solved.declines.push(decline("no_option", message));
            return solved;
        }
    };
    solved.stats.sinks = tree.regions.iter().map(|r| r.sinks.len()).sum();
    solved.stats.sites = tree.sites.iter().filter(|s| !s.cut).count();
    let outcome = tree.solve(&mut solved.stats);
    solved.declines.extend(outcome.declines);
    let present = tree.present_config();
    if outcome.config == present {
        return solved;
    }

    // the whole tree timed again against the sinks' own headroom
    let all = tree.fine.preorder(0, &|_| false);
    let verdict = tree.verify(
        &all,
        false,
        &present,
        &outcome.config,
        Drive::Tree,
        Drive::Tree,
        &HashMap::new(),
        &HashMap::new(),
    );
    if let Some(reason) = verdict.reason {
        solved.declines.push(decline(reason, verdict.detail));
        return solved;
    }
    let every: Vec<usize> = (0..tree.sites.len()).collect();
    let (leak_p, area_p) = tree.leakage_of(&present, &every);
    let (leak_n, area_n) = tree.leakage_of(&outcome.config, &every);
    if leak_n >= leak_p || area_n > area_p + 1e-9 {
        solved.declines.push(decline(
            if area_n > area_p + 1e-9 {
                "area"
            } else {
                "no_option"
            },
            format!(
                "leakage {:.3} to {:.3} nW, area {:.3} to {:.3} um2",
                leak_p, leak_n, area_p, area_n
            ),
        ));
        return solved;
    }
    solved.rebuilt = Some((tree, outcome.config));
    solved
}

// Applies f to every item on up to `threads` threads, results in order.
fn side_by_side<T: Send, R: Send>(
    items: Vec<T>,
    threads: usize,
    f: impl Fn(T) -> R + Sync,
) -> Vec<R> {
    let count = items.len();
    let slots: Vec<Mutex<Option<T>>> = items.into_iter().map(|t| Mutex::new(Some(t))).collect();
    let results: Vec<Mutex<Option<R>>> = (0..count).map(|_| Mutex::new(None)).collect();
    let next = AtomicUsize::new(0);
    std::thread::scope(|scope| {
        for _ in 0..threads.clamp(1, count.max(1)) {
            scope.spawn(|| loop {
                let i = next.fetch_add(1, Ordering::Relaxed);
                if i >= count {
                    break;
                }
                let item = slots[i].lock().unwrap().take().unwrap();
                let result = f(item);
                *results[i].lock().unwrap() = Some(result);
            });
        }
    });
    results
        .into_iter()
        .map(|slot| slot.into_inner().unwrap().unwrap())
        .collect()
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::changes::{dry_replay, ChangeList, Header};
    use crate::estimate::testlib::{self, Builder};
    use crate::estimate::{CornerData, RouteModel};
    use crate::graph::Graph;
    use crate::model::{Design, Library};
    use crate::protect::{Patterns, Protection, Role};

    // A straight route from the driver, a node at every step and at every
    // load, with r kOhm and c fF per um.
    fn line(driver: &str, loads: &[(&str, f64)], r: f64, c: f64, step: f64) -> Rc {
        let end = loads.iter().map(|l| l.1).fold(0.0, f64::max);
        let mut points: Vec<f64> = loads.iter().map(|l| l.1).collect();
        let mut x = 0.0;
        while x < end {
            points.push(x);
            x += step;
        }
        points.sort_by(f64::total_cmp);
        points.dedup_by(|a, b| (*a - *b).abs() < 1e-9);
        let mut rc = Rc::default();
        for (k, &x) in points.iter().enumerate() {
            let left = if k > 0 { x - points[k - 1] } else { 0.0 };
            let right = points.get(k + 1).map(|n| n - x).unwrap_or(0.0);
            rc.cap.push(c * (left + right) / 2.0);
            if k > 0 {
                rc.res.push((k - 1, k, r * left));
            }
        }
        rc.pins.push((driver.to_string(), 0));
        for (pin, at) in loads {
            let k = points.iter().position(|p| (p - at).abs() < 1e-9).unwrap();
            rc.pins.push((pin.to_string(), k));
        }
        rc
    }

    struct Bench {
        lib: Library,
        design: Design,
        routes: RouteModel,
        headroom: HashMap<String, Headroom>,
        dont_use: Vec<String>,
        settings: TreeSettings,
    }

    impl Bench {
        fn new(design: Design) -> Bench {
            Bench {
                lib: testlib::library(),
                design,
                routes: RouteModel::default(),
                headroom: HashMap::new(),
                dont_use: Vec::new(),
                settings: TreeSettings::default(),
            }
        }

        fn route(&mut self, net: &str, rc: Rc, length: f64) {
            let n = self.design.net_by_name[net];
            self.design.nets[n].wire_dbu = (length * 1000.0).round() as i64;
            self.routes.nets.insert(net.to_string(), rc);
        }

        fn with<T>(&self, f: impl FnOnce(&TreeContext) -> T) -> T {
            let graph = Graph::build(&self.design, &self.lib);
            let timing = testlib::flat_timing(&self.design, 20.0, 4.0, 100.0, 50.0);
            let slow = CornerData::from_timing(&graph, Corner::Slow, &[&timing]);
            let fast = CornerData::from_timing(&graph, Corner::Fast, &[&timing]);
            let estimator = Estimator::new(
                &self.lib,
                &self.design,
                &graph,
                [&slow, &fast],
                [&self.routes, &self.routes],
            );
            let patterns = Patterns {
                dont_use: self.dont_use.clone(),
                ..Default::default()
            };
            let protection = Protection::find(&self.design, &self.lib, &patterns);
            let roles = vec![Role::Logic; self.design.instances.len()];
            let headroom: Vec<Headroom> = (0..self.design.pins.len())
                .map(|p| {
                    self.headroom
                        .get(&self.design.pin_name(p))
                        .copied()
                        .unwrap_or(Headroom::OPEN)
                })
                .collect();
            let timings = vec![&timing];
            let ctx = TreeContext {
                estimator: &estimator,
                protection: &protection,
                roles: &roles,
                patterns: &patterns,
                headroom: &headroom,
                timings: &timings,
                settings: self.settings.clone(),
                drivers: None,
            };
            f(&ctx)
        }

        fn run(&self) -> TreeResult {
            self.with(|ctx| rebuild_trees(ctx, 7))
        }

        // the first tree, set up but not solved
        fn tree<T>(&self, f: impl FnOnce(&Tree) -> T) -> T {
            self.with(|ctx| {
                let mut cells = Cells::new(ctx.estimator, ctx.patterns);
                let stages = find_trees(ctx).remove(0);
                for stage in stages.iter().skip(1) {
                    let m = ctx.estimator.masters[stage.member.as_ref().unwrap().inst].unwrap();
                    cells.present(ctx.estimator, m);
                }
                let (fine, sites) = build_route(ctx.estimator, &stages).unwrap();
                let tree = Tree::new(ctx, &cells, stages, fine, sites).unwrap();
                f(&tree)
            })
        }

        fn replays(&self, lines: &[EditLine]) -> Design {
            let list = ChangeList::new(
                Header {
                    start: "-".into(),
                    settings: "0".repeat(64),
                    dbu: 1000,
                },
                lines.to_vec(),
            );
            dry_replay(&self.design, &self.lib, &list).unwrap_or_else(|f| panic!("{}", f.message))
        }
    }

    fn clocked(b: &mut Builder, registers: &[&str]) {
        let mut pins: Vec<String> = vec![">clk".into()];
        pins.extend(registers.iter().map(|r| format!("{}/CLK", r)));
        let pins: Vec<&str> = pins.iter().map(String::as_str).collect();
        b.net("clk", &pins);
    }

    fn finish(mut b: Builder) -> Design {
        let mut d = b.build();
        for &p in &d.nets[d.net_by_name["clk"]].pins.clone() {
            d.pins[p].clock = true;
        }
        d
    }

    // driver, repeaters at the given distances, one sink at the end
    fn chain(repeaters: &[(&str, f64)], end: f64, r: f64, c: f64) -> Bench {
        let mut b = Builder::new();
        b.inst("r0", "DFFx1_SL", 0);
        for (k, (master, at)) in repeaters.iter().enumerate() {
            b.inst(&format!("u{}", k), master, (at * 1000.0) as i64);
        }
        b.inst("r1", "DFFx1_SL", (end * 1000.0) as i64);
        clocked(&mut b, &["r0", "r1"]);
        let mut ends: Vec<(String, String, f64, f64)> = Vec::new();
        let mut from = ("r0/QN".to_string(), 0.0);
        for (k, (_, at)) in repeaters.iter().enumerate() {
            ends.push((from.0.clone(), format!("u{}/A", k), from.1, *at));
            from = (format!("u{}/Y", k), *at);
        }
        ends.push((from.0.clone(), "r1/D".into(), from.1, end));
        for (k, (d, l, _, _)) in ends.iter().enumerate() {
            b.net(&format!("n{}", k), &[d, l]);
        }
        let mut bench = Bench::new(finish(b));
        for (k, (d, l, x0, x1)) in ends.iter().enumerate() {
            let length = x1 - x0;
            bench.route(
                &format!("n{}", k),
                line(d, &[(l, length)], r, c, 5.0),
                length,
            );
        }
        bench
    }

    fn cells_after(result: &TreeResult) -> usize {
        result.trees.iter().map(|t| t.cells_after).sum()
    }

    fn sink_change(tree: &RebuiltTree, design: &Design, sink: &str, corner: usize) -> (f64, f64) {
        let driver = design.find_pin(&tree.label).unwrap();
        let pin = design.find_pin(sink).unwrap();
        let mut late = 0.0;
        let mut early = 0.0;
        for d in &tree.effect.deltas[corner] {
            if d.pin == driver || d.pin == pin {
                late += d.late;
                early += d.early;
            }
        }
        (late, early)
    }

    #[test]
    fn library_keeps_undominated_buffers() {
        let bench = chain(&[("BUFx2_SL", 50.0)], 100.0, 0.002, 0.1);
        bench.with(|ctx| {
            let cells = Cells::new(ctx.estimator, ctx.patterns);
            let names: Vec<&str> = cells
                .buffers
                .iter()
                .map(|&c| cells.list[c].name.as_str())
                .collect();
            // every buffer of the test library trades delay against leakage
            assert_eq!(names.len(), 9, "{:?}", names);
            assert!(cells.inverters.len() == 3);
        });
        let mut bench = chain(&[("BUFx2_SL", 50.0)], 100.0, 0.002, 0.1);
        bench.dont_use = vec!["BUFx4*".into(), "HB*".into()];
        bench.with(|ctx| {
            let cells = Cells::new(ctx.estimator, ctx.patterns);
            let names: Vec<&str> = cells
                .buffers
                .iter()
                .map(|&c| cells.list[c].name.as_str())
                .collect();
            assert_eq!(names, vec!["BUFx2_SL", "BUFx2_L", "BUFx2_R"]);
        });
    }

    #[test]
    fn pwl_functions() {
        let dom = 300.0;
        let f = Req::line(100.0, 0.0, dom).meet(&Req::line(110.0, 0.2, dom), dom);
        assert_eq!(f.n, 3);
        assert!((f.eval(0.0) - 100.0).abs() < 1e-12);
        assert!((f.eval(100.0) - 90.0).abs() < 1e-12);
        // a line above the function on the whole domain goes
        let g = f.meet(&Req::line(200.0, 0.1, dom), dom);
        assert_eq!(g.n, 3);
        // up a 10 ps wire: f(s + LN9 10) - 10
        let h = f.shift(10.0, LN9, dom);
        for s in [0.0, 20.0, 50.0, 150.0, 300.0] {
            assert!((h.eval(s) - (f.eval(s + LN9 * 10.0) - 10.0)).abs() < 1e-9);
        }
        assert!(f.covers(&h, 0.0, dom));
        assert!(!h.covers(&f, 0.0, dom));
        assert!(Req::free().covers(&f, 0.0, dom));
        assert!(!f.covers(&Req::free(), 0.0, dom));
        // a function that bends both ways is kept exactly up to the point
        // budget, and past it is never raised
        let curve = |s: f64| 100.0 - 0.1 * s + 8.0 * (s / 40.0).sin();
        let points: Vec<(f64, f64)> = (0..=30)
            .map(|k| (10.0 * k as f64, curve(10.0 * k as f64)))
            .collect();
        let few = Req::from_points(points[..MAX_POINTS].to_vec());
        assert_eq!(few.n as usize, MAX_POINTS);
        let many = Req::from_points(points.clone());
        assert!(many.n as usize <= MAX_POINTS);
        for &(s, value) in &points {
            assert!(many.eval(s) <= value + 1e-9);
        }
        // through a cell whose output slew passes a breakpoint of the
        // function, the break is kept
        let at = At {
            s: vec![0.0, 100.0, dom],
            d: [vec![10.0, 20.0, 40.0], vec![10.0, 20.0, 40.0]],
            x: [vec![20.0, 40.0, 80.0], vec![20.0, 40.0, 80.0]],
            least: [10.0; 2],
            worst: 80.0,
        };
        let knee = Req::from_points(vec![(0.0, 100.0), (30.0, 100.0), (dom, 73.0)]);
        let before = at.before(RISE, &knee);
        for s in [0.0, 25.0, 50.0, 75.0, 100.0, 200.0, 300.0] {
            let (x, d) = if s <= 100.0 {
                (20.0 + 0.2 * s, 10.0 + 0.1 * s)
            } else {
                (40.0 + 0.2 * (s - 100.0), 20.0 + 0.1 * (s - 100.0))
            };
            assert!((before.eval(s) - (knee.eval(x) - d)).abs() < 1e-9, "{}", s);
        }
    }

    // (e) A repeater that no limit needs is removed: the empty tree.
    #[test]
    fn empty_tree_when_every_limit_is_met() {
        let bench = chain(&[("BUFx2_SL", 40.0)], 80.0, 0.002, 0.1);
        let result = bench.run();
        assert_eq!(result.trees.len(), 1, "{:?}", result.declines);
        let tree = &result.trees[0];
        assert_eq!((tree.cells_before, tree.cells_after), (1, 0));
        assert!(tree.lines.iter().all(|l| l.group == 7));
        assert!(
            matches!(&tree.lines[0].edit, Edit::RemoveBuffer { inst, kept_net, removed_net, .. }
            if inst == "u0" && kept_net == "n0" && removed_net == "n1")
        );
        let after = bench.replays(&tree.lines);
        let n0 = after.net_by_name["n0"];
        let pins: Vec<String> = after.nets[n0]
            .pins
            .iter()
            .map(|&p| after.pin_name(p))
            .collect();
        assert_eq!(pins, vec!["r0/QN", "r1/D"]);
        assert!(tree.effect.leakage < -13.0);
        assert!(tree.effect.annotate.iter().any(|(net, _)| net == "n0"));
    }

    // (d) The same repeater is needed for hold when its sink has no hold
    // headroom, so some delay stays.
    #[test]
    fn hold_limit_keeps_a_delay() {
        let mut bench = chain(&[("BUFx2_SL", 40.0)], 80.0, 0.002, 0.1);
        bench.headroom.insert(
            "r1/D".into(),
            Headroom {
                setup: f64::INFINITY,
                hold: 0.0,
            },
        );
        let result = bench.run();
        assert_eq!(result.trees.len(), 1, "{:?}", result.declines);
        let tree = &result.trees[0];
        assert_eq!(tree.cells_after, 1);
        assert!(tree.leakage_after < tree.leakage_before);
        let (_, early) = sink_change(tree, &bench.design, "r1/D", SLOW);
        assert!(early >= -TOLERANCE, "sink {} ps sooner", -early);
        bench.replays(&tree.lines);

        // with hold headroom to spare the cell goes
        bench.headroom.insert(
            "r1/D".into(),
            Headroom {
                setup: f64::INFINITY,
                hold: 500.0,
            },
        );
        assert_eq!(cells_after(&bench.run()), 0);
    }

    // (c) Three repeaters before a sink with 80 ps of setup headroom: one
    // near the middle meets slew and capacitance and saves two cells; the
    // sink ends up later, within its limit.
    #[test]
    fn three_repeaters_become_one() {
        let repeaters = [
            ("BUFx2_SL", 250.0),
            ("BUFx2_SL", 500.0),
            ("BUFx2_SL", 750.0),
        ];
        let mut bench = chain(&repeaters, 1000.0, 0.008, 0.09);
        bench.headroom.insert(
            "r1/D".into(),
            Headroom {
                setup: 80.0,
                hold: f64::INFINITY,
            },
        );
        let result = bench.run();
        assert_eq!(result.trees.len(), 1, "{:?}", result.declines);
        let tree = &result.trees[0];
        assert_eq!(
            (tree.cells_before, tree.cells_after),
            (3, 1),
            "{:#?}",
            tree.lines
        );
        let (late, _) = sink_change(tree, &bench.design, "r1/D", SLOW);
        assert!(
            late > 0.0 && late <= 80.0 + TOLERANCE,
            "sink {:+.3} ps",
            late
        );
        let after = bench.replays(&tree.lines);

        // the one cell left stands near the middle
        let cells: Vec<usize> = after
            .live_instances()
            .filter(|&i| {
                after.instances[i].master.starts_with("BUF")
                    || after.instances[i].master.starts_with("HB")
            })
            .collect();
        assert_eq!(cells.len(), 1);
        let x = after.instances[cells[0]].x as f64 / 1000.0;
        assert!((300.0..700.0).contains(&x), "cell at {} um", x);

        // the empty tree is refused on capacitance and slew
        let bench_empty = {
            let mut b = chain(&repeaters, 1000.0, 0.008, 0.09);
            b.headroom = bench.headroom.clone();
            b
        };
        bench_empty.tree(|tree| {
            let all = tree.fine.preorder(0, &|_| false);
            let empty: Vec<Option<usize>> = tree.sites.iter().map(|_| None).collect();
            let verdict = tree.verify(
                &all,
                false,
                &tree.present_config(),
                &empty,
                Drive::Tree,
                Drive::Tree,
                &HashMap::new(),
                &HashMap::new(),
            );
            assert!(
                matches!(verdict.reason, Some("cap" | "slew")),
                "{:?}",
                verdict
            );
        });
    }

    // (a) On small trees the programme finds the least leakage that
    // exhaustive search finds, under the same limits and model.
    #[test]
    fn programme_matches_exhaustive_search() {
        let mut seed: u64 = 0x2545_f491_4f6c_dd1d;
        let mut next = move |n: u64| {
            seed ^= seed << 13;
            seed ^= seed >> 7;
            seed ^= seed << 17;
            seed % n
        };
        // optimum of no cell, one cell, two or more, and none at all
        let mut tally = [0usize; 4];
        for case in 0..120 {
            // driver, a repeater, up to two sinks on each net
            let mut b = Builder::new();
            let first = 60.0 + next(540) as f64;
            let second = 60.0 + next(540) as f64;
            let sinks_top = 1 + next(2) as usize;
            let sinks_low = 1 + next(2) as usize;
            b.inst("r0", "DFFx1_SL", 0);
            b.inst(
                "u0",
                ["BUFx2_SL", "BUFx4_L"][next(2) as usize],
                (first * 1000.0) as i64,
            );
            let mut registers = vec!["r0".to_string()];
            for k in 0..sinks_top + sinks_low {
                let name = format!("s{}", k);
                b.inst(&name, "DFFx1_SL", 0);
                registers.push(name);
            }
            let names: Vec<&str> = registers.iter().map(String::as_str).collect();
            clocked(&mut b, &names);
            let top: Vec<(String, f64)> = (0..sinks_top)
                .map(|k| (format!("s{}/D", k), 20.0 + next(first as u64 + 60) as f64))
                .collect();
            let low: Vec<(String, f64)> = (0..sinks_low)
                .map(|k| {
                    (
                        format!("s{}/D", sinks_top + k),
                        20.0 + next(second as u64) as f64,
                    )
                })
                .collect();
            let mut n0: Vec<&str> = vec!["r0/QN", "u0/A"];
            n0.extend(top.iter().map(|(p, _)| p.as_str()));
            let mut n1: Vec<&str> = vec!["u0/Y"];
            n1.extend(low.iter().map(|(p, _)| p.as_str()));
            b.net("n0", &n0).net("n1", &n1);
            let mut bench = Bench::new(finish(b));
            let mut loads0: Vec<(&str, f64)> = vec![("u0/A", first)];
            loads0.extend(top.iter().map(|(p, x)| (p.as_str(), *x)));
            let loads1: Vec<(&str, f64)> = low.iter().map(|(p, x)| (p.as_str(), *x)).collect();
            let span0 = loads0.iter().map(|l| l.1).fold(0.0, f64::max);
            let span1 = loads1.iter().map(|l| l.1).fold(0.0, f64::max);
            let (r, c) = (0.002 + next(8) as f64 * 0.001, 0.04 + next(6) as f64 * 0.02);
            bench.route("n0", line("r0/QN", &loads0, r, c, 5.0), span0);
            bench.route("n1", line("u0/Y", &loads1, r, c, 5.0), span1);
            for (pin, _) in top.iter().chain(&low) {
                let setup = if next(3) == 0 {
                    f64::INFINITY
                } else {
                    next(60) as f64
                };
                let hold = if next(3) == 0 {
                    next(20) as f64
                } else {
                    f64::INFINITY
                };
                bench.headroom.insert(pin.clone(), Headroom { setup, hold });
            }
            bench.dont_use = vec![
                "BUFx2_L".into(),
                "BUFx2_R".into(),
                "BUFx4_SL".into(),
                "BUFx4_R".into(),
                "HBx1p_SL".into(),
                "HBx1p_L".into(),
            ];
            bench.settings.max_sites = 6;
            bench.settings.exact = true;
            bench.settings.max_solutions = 1_000_000;

            bench.tree(|tree| {
                assert_eq!(tree.regions.len(), 1);
                assert!(tree.sites.len() <= 6);
                let mut programme = Programme::build(tree, 0);
                let present = tree.present_config();
                let run = programme.model(tree, &present);
                for (k, sink) in programme.sinks.iter_mut().enumerate() {
                    let h = tree.headroom(sink.pin);
                    sink.limit_pin(tree.est, h, run.arr[k], run.early[k], run.slew[k], tree.dom);
                }
                for (c, cell) in tree.cells.list.iter().enumerate() {
                    programme.bins[c] = ((cell.leakage / 0.05).round() as u32).max(1);
                }
                let mut stats = TreeStats::default();
                let (roots, arena) = programme.solve(tree, (u32::MAX, f64::INFINITY), &mut stats);

                // every assignment of a cell or none to each site
                let sites = programme.sites.clone();
                let options: Vec<Vec<Option<usize>>> = sites
                    .iter()
                    .map(|&s| {
                        let mut o: Vec<Option<usize>> =
                            tree.sites[s].options.iter().map(|&c| Some(c)).collect();
                        if !tree.sites[s].fixed {
                            o.push(None);
                        }
                        o
                    })
                    .collect();
                let mut best: Option<u32> = None;
                let mut best_config: Vec<Option<usize>> = Vec::new();
                let mut index = vec![0usize; sites.len()];
                loop {
                    let mut config: Vec<Option<usize>> = vec![None; tree.sites.len()];
                    let mut cost = 0;
                    for (k, &s) in sites.iter().enumerate() {
                        config[s] = options[k][index[k]];
                        cost += config[s].map(|c| programme.bins[c]).unwrap_or(0);
                    }
                    if programme.model(tree, &config).feasible() && best.is_none_or(|b| cost < b) {
                        best = Some(cost);
                        best_config = config.clone();
                    }
                    let mut k = 0;
                    while k < index.len() {
                        index[k] += 1;
                        if index[k] < options[k].len() {
                            break;
                        }
                        index[k] = 0;
                        k += 1;
                    }
                    if k == index.len() {
                        break;
                    }
                }
                let found = roots.first().map(|r| r.cost);
                assert_eq!(
                    found, best,
                    "case {}: programme {:?}, exhaustive {:?}",
                    case, found, best
                );
                let cells = best_config.iter().filter(|c| c.is_some()).count();
                tally[if best.is_none() { 3 } else { cells.min(2) }] += 1;

                // the programme's choice is feasible in its own model
                if let Some(root) = roots.first() {
                    let mut config: Vec<Option<usize>> = vec![None; tree.sites.len()];
                    for (s, c) in choices_of(&arena, root.id) {
                        config[s] = Some(c);
                    }
                    let run = programme.model(tree, &config);
                    assert!(run.feasible(), "case {}: {:?}", case, run);
                }
            });
        }
        eprintln!("optimum of 0, 1, 2 or more cells, or none: {:?}", tally);
        assert_eq!(tally.iter().sum::<usize>(), 120);
        assert!(tally[..3].iter().all(|&n| n > 0), "{:?}", tally);
    }

    // (b) A 2,000-sink enable tree: a trunk of 8 repeaters over 3,800 um,
    // each feeding 5 leaf repeaters of 50 sinks. It is cut into 41 pieces of
    // at most 64 sinks and 32 sites, and solved within 10 s.
    #[test]
    fn tree_of_2000_sinks_is_split_and_solved() {
        const TRUNK: usize = 8;
        const LEAVES: usize = 5;
        const SINKS: usize = 50;
        const SEGMENT: f64 = 475.0;
        let mut b = Builder::new();
        b.inst("drv", "DFFx1_SL", 0);
        let mut registers = vec!["drv".to_string()];
        for t in 0..TRUNK {
            let x = 20.0 + SEGMENT * t as f64;
            b.inst(&format!("trunk{}", t), "BUFx4_SL", (x * 1000.0) as i64);
            for l in 0..LEAVES {
                let at = x + SEGMENT * (l as f64 + 0.5) / LEAVES as f64;
                let leaf = format!("leaf{}_{}", t, l);
                b.inst(&leaf, "BUFx4_SL", (at * 1000.0) as i64);
                for s in 0..SINKS {
                    let name = format!("sink{}_{}_{}", t, l, s);
                    b.inst(&name, "DFFx1_SL", (at * 1000.0) as i64);
                    registers.push(name);
                }
            }
        }
        let names: Vec<&str> = registers.iter().map(String::as_str).collect();
        clocked(&mut b, &names);
        b.net("start", &["drv/QN", "trunk0/A"]);
        for t in 0..TRUNK {
            let mut pins = vec![format!("trunk{}/Y", t)];
            pins.extend((0..LEAVES).map(|l| format!("leaf{}_{}/A", t, l)));
            if t + 1 < TRUNK {
                pins.push(format!("trunk{}/A", t + 1));
            }
            let pins: Vec<&str> = pins.iter().map(String::as_str).collect();
            b.net(&format!("trunk_net{}", t), &pins);
            for l in 0..LEAVES {
                let mut pins = vec![format!("leaf{}_{}/Y", t, l)];
                pins.extend((0..SINKS).map(|s| format!("sink{}_{}_{}/D", t, l, s)));
                let pins: Vec<&str> = pins.iter().map(String::as_str).collect();
                b.net(&format!("branch{}_{}", t, l), &pins);
            }
        }
        let mut bench = Bench::new(finish(b));
        bench.route(
            "start",
            line("drv/QN", &[("trunk0/A", 20.0)], 0.001, 0.05, 5.0),
            20.0,
        );
        for t in 0..TRUNK {
            let mut loads: Vec<(String, f64)> = (0..LEAVES)
                .map(|l| {
                    (
                        format!("leaf{}_{}/A", t, l),
                        SEGMENT * (l as f64 + 0.5) / LEAVES as f64,
                    )
                })
                .collect();
            if t + 1 < TRUNK {
                loads.push((format!("trunk{}/A", t + 1), SEGMENT));
            }
            let length = loads.iter().map(|l| l.1).fold(0.0, f64::max);
            let loads: Vec<(&str, f64)> = loads.iter().map(|(p, x)| (p.as_str(), *x)).collect();
            let driver = format!("trunk{}/Y", t);
            bench.route(
                &format!("trunk_net{}", t),
                line(&driver, &loads, 0.001, 0.05, 5.0),
                length,
            );
            for l in 0..LEAVES {
                let loads: Vec<(String, f64)> = (0..SINKS)
                    .map(|s| (format!("sink{}_{}_{}/D", t, l, s), 1.8 * (s + 1) as f64))
                    .collect();
                let loads: Vec<(&str, f64)> = loads.iter().map(|(p, x)| (p.as_str(), *x)).collect();
                let driver = format!("leaf{}_{}/Y", t, l);
                bench.route(
                    &format!("branch{}_{}", t, l),
                    line(&driver, &loads, 0.002, 0.1, 1.8),
                    90.0,
                );
                for s in 0..SINKS {
                    bench.headroom.insert(
                        format!("sink{}_{}_{}/D", t, l, s),
                        Headroom {
                            setup: 25.0 + ((t + l + s) % 7) as f64,
                            hold: 10.0,
                        },
                    );
                }
            }
        }
        let started = Instant::now();
        let result = bench.run();
        let spent = started.elapsed();
        eprintln!(
            "2,000 sinks: {:?}, {} pieces, {} solved, {} sites, largest set {}, coarsened {}, {:.1} of {:.1} nW saved, declines {}",
            spent,
            result.stats.subtrees,
            result.stats.subtrees_solved,
            result.stats.sites,
            result.stats.largest_set,
            result.stats.coarsened,
            result.stats.leakage_saved,
            result.trees.first().map(|t| t.leakage_before).unwrap_or(0.0),
            result.declines.len()
        );
        assert_eq!(result.stats.trees, 1);
        assert_eq!(
            result.stats.subtrees, result.stats.subtrees_solved,
            "{:?}",
            result.declines
        );
        bench.tree(|tree| {
            assert!(tree.regions.len() > TRUNK);
            for region in &tree.regions {
                assert!(region.sinks.len() + region.cuts.len() <= 64);
                assert!(region.sites.len() <= 32);
            }
        });
        assert!(spent.as_secs_f64() < 10.0, "{:?}", spent);
        let tree = &result.trees[0];
        assert!(tree.leakage_after < tree.leakage_before);
        bench.replays(&tree.lines);
    }

    // The kit's own buffers: the library is cut to the undominated ones and
    // a chain of six BUFx4 repeaters over 1.2 mm is rebuilt on its tables.
    #[test]
    fn asap7_chain_is_rebuilt() {
        use crate::liberty::{self, Options, Source};
        let home = std::env::var("FLOW_HOME")
            .expect("FLOW_HOME must name OpenROAD-flow-scripts for the ASAP7 Liberty files");
        let folder = std::path::Path::new(&home).join("platforms/asap7/lib/NLDM");
        let mut sources = Vec::new();
        for (corner, tag) in [
            (Corner::Slow, "SS"),
            (Corner::Fast, "FF"),
            (Corner::Typical, "TT"),
        ] {
            for flavor in ["RVT", "LVT", "SLVT"] {
                let prefix = format!("asap7sc7p5t_INVBUF_{}_{}_nldm_2", flavor, tag);
                let path = std::fs::read_dir(&folder)
                    .unwrap()
                    .filter_map(|e| e.ok().map(|e| e.path()))
                    .find(|p| {
                        p.file_name()
                            .unwrap()
                            .to_string_lossy()
                            .starts_with(&prefix)
                    })
                    .unwrap_or_else(|| panic!("no {}", prefix));
                sources.push(Source {
                    path,
                    corner: Some(corner),
                    from_pattern: false,
                });
            }
        }
        let (lib, _) = liberty::load(&sources, &Options::default())
            .unwrap_or_else(|f| panic!("{}", f.message));
        let name = |cell: &str, vt: &str| format!("{}_ASAP7_75t_{}", cell, vt);

        let mut b = Builder::new();
        b.inst("drv", &name("INVx4", "SL"), 0);
        for k in 0..6 {
            b.inst(&format!("u{}", k), &name("BUFx4", "SL"), 200_000 * (k + 1));
        }
        b.inst("out", &name("BUFx2", "SL"), 1_400_000);
        b.net("in", &[">in", "drv/A"]);
        let mut ends = vec![("drv/Y".to_string(), 0.0)];
        for k in 0..6 {
            ends.push((format!("u{}/Y", k), 200.0 * (k + 1) as f64));
        }
        let mut loads = Vec::new();
        for k in 0..7 {
            let load = if k < 6 {
                format!("u{}/A", k)
            } else {
                "out/A".to_string()
            };
            b.net(&format!("n{}", k), &[ends[k].0.as_str(), load.as_str()]);
            loads.push(load);
        }
        b.net("po", &["out/Y", "<po"]);
        let mut bench = Bench::new(b.build());
        bench.lib = lib;
        for k in 0..7 {
            bench.route(
                &format!("n{}", k),
                line(&ends[k].0, &[(loads[k].as_str(), 200.0)], 0.004, 0.2, 5.0),
                200.0,
            );
        }
        bench.headroom.insert(
            "out/A".into(),
            Headroom {
                setup: 40.0,
                hold: f64::INFINITY,
            },
        );
        bench.with(|ctx| {
            let cells = Cells::new(ctx.estimator, ctx.patterns);
            let buffer = |n: &str| {
                cells
                    .buffers
                    .iter()
                    .any(|&c| cells.list[c].name == name(n, "R"))
            };
            assert!(buffer("BUFx2") && buffer("HB1xp67"));
            assert!(cells.buffers.len() < 48, "{} buffers", cells.buffers.len());
        });
        bench.tree(|tree| {
            // the programme's own model reproduces the NLDM timing of today's tree
            let present = tree.present_config();
            let all = tree.fine.preorder(0, &|_| false);
            let t = tree.time(SLOW, &present, &all, Drive::Tree, false);
            let run = Programme::build(tree, 0).model(tree, &present);
            let sink = all
                .iter()
                .copied()
                .find(|&v| !tree.fine.pins[v].is_empty())
                .unwrap();
            for e in EDGES {
                assert!(
                    (run.arr[0][e] - t.arr[sink][e]).abs() < 0.01 * t.arr[sink][e],
                    "{:?} {:?}",
                    run.arr[0],
                    t.arr[sink]
                );
            }
            assert!(tree.sites.len() > 6 && tree.sites.len() <= 32);
        });
        let started = Instant::now();
        let result = bench.run();
        let spent = started.elapsed();
        assert_eq!(result.trees.len(), 1, "{:?}", result.declines);
        let tree = &result.trees[0];
        let (late, _) = sink_change(tree, &bench.design, "out/A", SLOW);
        eprintln!(
            "ASAP7 chain: {:?}, {} to {} cells, {:.2} to {:.2} nW, sink {:+.2} ps, largest set {}",
            spent,
            tree.cells_before,
            tree.cells_after,
            tree.leakage_before,
            tree.leakage_after,
            late,
            result.stats.largest_set
        );
        assert!(late <= 40.0 + TOLERANCE);
        assert!(tree.leakage_after < 0.1 * tree.leakage_before);
        assert!(tree.area_after <= tree.area_before);
        bench.replays(&tree.lines);
    }

    // A repeater in the wrong place moves: removed, and a new one inserted
    // under a name that is free, with its nets' route models for the timers.
    #[test]
    fn new_buffer_takes_a_free_name() {
        let mut bench = chain(&[("BUFx4_SL", 100.0)], 1000.0, 0.004, 0.09);
        let mut b = Builder::new();
        b.inst("reclaim_tree7_buf0", "BUFx2_SL", 0);
        b.net("reclaim_tree7_net0", &["reclaim_tree7_buf0/Y"]);
        let taken = b.build();
        let d = &mut bench.design;
        for i in &taken.instances {
            d.inst_by_name.insert(i.name.clone(), d.instances.len());
            d.instances.push(i.clone());
            d.inst_pins.push(Vec::new());
        }
        for n in &taken.nets {
            d.net_by_name.insert(n.name.clone(), d.nets.len());
            let mut net = n.clone();
            net.pins.clear();
            d.nets.push(net);
        }
        let result = bench.run();
        assert_eq!(result.trees.len(), 1, "{:?}", result.declines);
        let tree = &result.trees[0];
        let inserted: Vec<&Edit> = tree
            .lines
            .iter()
            .map(|l| &l.edit)
            .filter(|e| matches!(e, Edit::InsertBuffer { .. }))
            .collect();
        assert_eq!(inserted.len(), 1, "{:#?}", tree.lines);
        let Edit::InsertBuffer {
            inst,
            new_net,
            x,
            loads,
            ..
        } = inserted[0]
        else {
            unreachable!()
        };
        assert_eq!(
            (inst.as_str(), new_net.as_str()),
            ("reclaim_tree7_buf0_1", "reclaim_tree7_net0_1")
        );
        assert_eq!(loads, &vec!["r1/D".to_string()]);
        assert!((300_000..700_000).contains(x), "x {}", x);
        let after = bench.replays(&tree.lines);
        assert!(after.inst("u0").is_none());
        let (_, rcs) = tree
            .effect
            .annotate
            .iter()
            .find(|(n, _)| n == new_net)
            .unwrap();
        let pins: Vec<&str> = rcs[SLOW].pins.iter().map(|(p, _)| p.as_str()).collect();
        assert_eq!(pins, vec!["reclaim_tree7_buf0_1/Y", "r1/D"]);
        assert!(tree.effect.restore.iter().any(|(n, _)| n == "n1"));
    }

    #[test]
    fn headroom_is_slack_above_the_highest_floor() {
        use crate::floors::Guards;
        use crate::model::Scene;
        let bench = chain(&[("BUFx2_SL", 40.0)], 80.0, 0.002, 0.1);
        let graph = Graph::build(&bench.design, &bench.lib);
        let mut timing = testlib::flat_timing(&bench.design, 20.0, 4.0, 30.0, 12.0);
        timing.endpoints.push(crate::model::Endpoint {
            pin: "r1/D".into(),
            setup_slack: Some(30.0),
            hold_slack: Some(12.0),
            clock: "clk".into(),
        });
        let mut worse = timing.clone();
        worse.endpoints[0].setup_slack = Some(-5.0);
        let scenes = vec![
            (
                Scene {
                    mode: "func".into(),
                    corner: "slow".into(),
                },
                timing.clone(),
            ),
            (
                Scene {
                    mode: "test".into(),
                    corner: "slow".into(),
                },
                worse.clone(),
            ),
        ];
        let floors = Floors::new(
            &scenes,
            0.0,
            Guards {
                setup: 10.0,
                hold: 5.0,
            },
        );
        let rooms = headrooms(&graph, &floors, &[&timing, &worse]);
        let u0 = graph.pin("u0/A").unwrap();
        // func: floor min(30, 30 + 10) = 30, room 0; hold floor min(12, 5) = 5, room 7
        assert_eq!(rooms[u0].setup, 0.0);
        assert!((rooms[u0].hold - 7.0).abs() < 1e-9);
        let clock = graph.pin("r0/CLK").unwrap();
        assert_eq!(rooms[clock], Headroom::OPEN);
    }

    // An inverter pair stays in place, since a change list inserts and
    // removes buffers only, but may take a slower master of less leakage.
    #[test]
    fn inverter_pair_is_kept_and_resized() {
        let bench = chain(&[("INVx2_SL", 40.0), ("INVx2_SL", 80.0)], 120.0, 0.002, 0.1);
        let result = bench.run();
        assert_eq!(result.trees.len(), 1, "{:?}", result.declines);
        let tree = &result.trees[0];
        assert_eq!((tree.cells_before, tree.cells_after), (2, 2));
        for line in &tree.lines {
            assert!(
                matches!(&line.edit, Edit::Swap { new, .. } if new == "INVx2_R"),
                "{:?}",
                line
            );
        }
        let after = bench.replays(&tree.lines);
        assert_eq!(after.instances[after.inst("u1").unwrap()].master, "INVx2_R");

        // a lone inverter is no repeater: its tree has none
        let bench = chain(&[("INVx2_SL", 40.0)], 80.0, 0.002, 0.1);
        assert_eq!(bench.run().stats.trees, 0);
    }
}
