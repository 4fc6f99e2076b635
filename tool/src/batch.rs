// ----------------------------------------------------------------------------
// batch.rs : batch choice by estimate, verification in the timers
// ----------------------------------------------------------------------------

use std::cmp::Reverse;
use std::collections::{BinaryHeap, HashMap, HashSet};

use crate::estimate::{Check, Effect, Rc};
use crate::floors::{ElectricMiss, Floors, Level, Miss};
use crate::graph::{EdgeKind, Graph};
use crate::model::{Edit, EditLine, SceneTiming};
use crate::protect::Decline;

const EPS: f64 = 1e-6;

// A set of lines that stands or falls together: one cell option, one
// removal, or one chain.
#[derive(Clone, Debug)]
pub struct Candidate {
    pub lines: Vec<EditLine>,
    pub effect: Effect,
    pub label: String,
    pub option: String,
    pub saved: f64,
}

impl Candidate {
    pub fn decline(&self, reason: &'static str, scene: &str, detail: String) -> Decline {
        Decline::new(&self.label, &self.option, reason).at(scene, detail)
    }

    // Whether a pin is this edit's: named by its estimate, on a net that it
    // rebuilds, or on a buffer that it inserts.
    pub fn touches(&self, graph: &Graph, name: &str) -> bool {
        let effect = &self.effect;
        if let Some(pin) = graph.pin(name) {
            let on_net = |net: usize| {
                net < graph.driver.len()
                    && (graph.driver[net] == Some(pin) || graph.sinks[net].contains(&pin))
            };
            if effect.electric.iter().flatten().any(|e| e.pin == pin)
                || effect.deltas.iter().flatten().any(|d| d.pin == pin)
                || effect.nets.iter().any(|&net| on_net(net))
            {
                return true;
            }
        }
        let Some((inst, _)) = name.rsplit_once('/') else {
            return false;
        };
        self.lines
            .iter()
            .any(|line| matches!(&line.edit, Edit::InsertBuffer { inst: new, .. } if new == inst))
    }

    // estimated loss at a corner: added delay for setup, lost delay for hold
    pub fn loss(&self, corner: usize, hold: bool) -> f64 {
        self.effect.deltas[corner]
            .iter()
            .map(|d| if hold { -d.early } else { d.late })
            .fold(0.0, f64::max)
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct Refusal {
    pub reason: &'static str,
    pub scene: Option<usize>,
    pub detail: String,
}

// ============================================================================
// Slack budgets
// ============================================================================

// For one scene and one check: how much loss each pin can carry, the
// estimated loss added at each pin, and the largest loss collected on any
// path into (arr) and out of (req) each pin. A path through pin q loses at
// most arr + req, so every modified path is covered by checking the pins
// that carry a loss.
struct Budget {
    scene: usize,
    corner: usize,
    hold: bool,
    slack: Vec<f64>,
    budget: Vec<f64>,
    // each endpoint's slack over its spending floor
    margin: HashMap<usize, f64>,
    loss: Vec<f64>,
    arr: Vec<f64>,
    req: Vec<f64>,
}

// A path from pin p to endpoint e has slack at least max(slack of p, slack
// of e), so p can lose min over e of max(s_p, s_e) - floor_e. Endpoints fall
// in two classes: those whose spending floor is their own start slack, and
// those that share the scene's bar plus guard. Each class is summed up by
// two figures per pin, which bounds that minimum from below:
// max(s_p - highest floor, least margin) for the first class and
// max(s_p, least slack) - highest floor for the second.
fn pin_budgets(graph: &Graph, slack: &[f64], ends: &HashMap<usize, (f64, f64, bool)>) -> Vec<f64> {
    let n = graph.names.len();
    let mut own_floor = vec![f64::NEG_INFINITY; n];
    let mut own_margin = vec![f64::INFINITY; n];
    let mut shared_floor = vec![f64::NEG_INFINITY; n];
    let mut shared_slack = vec![f64::INFINITY; n];
    for &v in graph.order.iter().rev() {
        if let Some(&(now, floor, own)) = ends.get(&v) {
            if own {
                own_floor[v] = own_floor[v].max(floor);
                own_margin[v] = own_margin[v].min(now - floor);
            } else {
                shared_floor[v] = shared_floor[v].max(floor);
                shared_slack[v] = shared_slack[v].min(now);
            }
        }
        for e in graph.live_fanout(v) {
            if e.kind == EdgeKind::Launch {
                continue;
            }
            let w = e.to;
            own_floor[v] = own_floor[v].max(own_floor[w]);
            own_margin[v] = own_margin[v].min(own_margin[w]);
            shared_floor[v] = shared_floor[v].max(shared_floor[w]);
            shared_slack[v] = shared_slack[v].min(shared_slack[w]);
        }
    }
    (0..n)
        .map(|p| {
            let s = if slack[p].is_nan() {
                f64::NEG_INFINITY
            } else {
                slack[p]
            };
            let mut b = f64::INFINITY;
            if own_floor[p].is_finite() {
                b = b.min((s - own_floor[p]).max(own_margin[p]));
            }
            if shared_floor[p].is_finite() {
                b = b.min(s.max(shared_slack[p]) - shared_floor[p]);
            }
            b
        })
        .collect()
}

#[derive(Clone, Copy)]
enum Field {
    Loss,
    Arr,
    Req,
}

pub struct Tracker<'a> {
    graph: &'a Graph,
    floors: &'a Floors,
    timings: Vec<&'a SceneTiming>,
    budgets: Vec<Budget>,
    area: f64,
    insts: HashSet<usize>,
    nets: HashSet<usize>,
    undo: Vec<(usize, Field, usize, f64)>,
    stamp: Vec<u32>,
    generation: u32,
}

impl<'a> Tracker<'a> {
    // timings: the present timing of every scene, in the floors' order
    pub fn new(
        graph: &'a Graph,
        floors: &'a Floors,
        timings: Vec<&'a SceneTiming>,
        area: f64,
    ) -> Tracker<'a> {
        let n = graph.names.len();
        let mut budgets = Vec::new();
        for (s, scene) in floors.scenes.iter().enumerate() {
            for hold in [false, true] {
                let timing = timings[s];
                let slack: Vec<f64> = graph
                    .names
                    .iter()
                    .map(|name| {
                        timing
                            .pins
                            .get(name)
                            .and_then(|t| if hold { t.hold_slack } else { t.setup_slack })
                            .unwrap_or(f64::NAN)
                    })
                    .collect();
                let mut ends = HashMap::new();
                for e in &timing.endpoints {
                    let (Some(p), Some(f)) = (graph.pin(&e.pin), scene.endpoints.get(&e.pin))
                    else {
                        continue;
                    };
                    let (now, start, floor) = if hold {
                        (e.hold_slack, f.hold_start, f.hold_spend)
                    } else {
                        (e.setup_slack, f.setup_start, f.setup_spend)
                    };
                    if let (Some(now), Some(start), Some(floor)) = (now, start, floor) {
                        ends.insert(p, (now, floor, floor >= start - EPS));
                    }
                }
                let budget = pin_budgets(graph, &slack, &ends);
                let margin = ends
                    .iter()
                    .map(|(&p, &(now, floor, _))| (p, now - floor))
                    .collect();
                budgets.push(Budget {
                    scene: s,
                    corner: scene.corner,
                    hold,
                    slack,
                    budget,
                    margin,
                    loss: vec![0.0; n],
                    arr: vec![0.0; n],
                    req: vec![0.0; n],
                });
            }
        }
        Tracker {
            graph,
            floors,
            timings,
            budgets,
            area,
            insts: HashSet::new(),
            nets: HashSet::new(),
            undo: Vec::new(),
            stamp: vec![0; n],
            generation: 0,
        }
    }

    fn set(&mut self, b: usize, field: Field, pin: usize, value: f64) {
        let budget = &mut self.budgets[b];
        let slot = match field {
            Field::Loss => &mut budget.loss[pin],
            Field::Arr => &mut budget.arr[pin],
            Field::Req => &mut budget.req[pin],
        };
        self.undo.push((b, field, pin, *slot));
        *slot = value;
    }

    fn rollback(&mut self) {
        while let Some((b, field, pin, old)) = self.undo.pop() {
            let budget = &mut self.budgets[b];
            match field {
                Field::Loss => budget.loss[pin] = old,
                Field::Arr => budget.arr[pin] = old,
                Field::Req => budget.req[pin] = old,
            }
        }
    }

    fn next_generation(&mut self) -> u32 {
        self.generation = self.generation.wrapping_add(1);
        if self.generation == 0 {
            self.stamp.iter_mut().for_each(|s| *s = 0);
            self.generation = 1;
        }
        self.generation
    }

    fn forward(&mut self, b: usize, from: usize, changed: &mut Vec<usize>) {
        let graph = self.graph;
        let generation = self.next_generation();
        let mut heap = BinaryHeap::new();
        heap.push(Reverse((graph.rank[from], from)));
        self.stamp[from] = generation;
        while let Some(Reverse((_, v))) = heap.pop() {
            self.stamp[v] = 0;
            let budget = &self.budgets[b];
            let upstream = graph
                .live_fanin(v)
                .map(|e| budget.arr[e.from])
                .fold(0.0, f64::max);
            let value = budget.loss[v] + upstream;
            if value > budget.arr[v] + EPS || (v == from && value != budget.arr[v]) {
                self.set(b, Field::Arr, v, value);
                changed.push(v);
                for e in graph.live_fanout(v) {
                    if self.stamp[e.to] != generation {
                        self.stamp[e.to] = generation;
                        heap.push(Reverse((graph.rank[e.to], e.to)));
                    }
                }
            }
        }
    }

    fn backward(&mut self, b: usize, from: usize, changed: &mut Vec<usize>) {
        let graph = self.graph;
        let generation = self.next_generation();
        let mut heap = BinaryHeap::new();
        for e in graph.live_fanin(from) {
            if e.kind != EdgeKind::Launch && self.stamp[e.from] != generation {
                self.stamp[e.from] = generation;
                heap.push((graph.rank[e.from], e.from));
            }
        }
        while let Some((_, u)) = heap.pop() {
            self.stamp[u] = 0;
            let budget = &self.budgets[b];
            let value = graph
                .live_fanout(u)
                .filter(|e| e.kind != EdgeKind::Launch)
                .map(|e| budget.loss[e.to] + budget.req[e.to])
                .fold(0.0, f64::max);
            if value > budget.req[u] + EPS {
                self.set(b, Field::Req, u, value);
                changed.push(u);
                for e in graph.live_fanin(u) {
                    if e.kind != EdgeKind::Launch && self.stamp[e.from] != generation {
                        self.stamp[e.from] = generation;
                        heap.push((graph.rank[e.from], e.from));
                    }
                }
            }
        }
    }

    // Loss of the worst path into each endpoint behind the failing pins,
    // the edit's gains counted with the losses already in the batch, and the
    // first endpoint whose loss passes its margin. A path into e keeps at
    // least e's own slack, so that bound needs no pin budget.
    fn endpoint_losses(
        &mut self,
        b: usize,
        signed: &[(usize, f64)],
        failing: &[usize],
    ) -> Option<(usize, f64, f64)> {
        let graph = self.graph;
        let budget = &self.budgets[b];

        // arrival of the loss with this edit's gains, where it differs
        let mut own: HashMap<usize, f64> = HashMap::new();
        for &(pin, loss) in signed {
            *own.entry(pin).or_insert(0.0) += loss;
        }
        let mut arr: HashMap<usize, f64> = HashMap::new();
        let mut heap = BinaryHeap::new();
        let mut queued: HashSet<usize> = HashSet::new();
        for &pin in own.keys() {
            if queued.insert(pin) {
                heap.push(Reverse((graph.rank[pin], pin)));
            }
        }
        while let Some(Reverse((_, v))) = heap.pop() {
            queued.remove(&v);
            // the batch's losses before this edit; add() took only its losses
            let taken = own.get(&v).copied().filter(|&l| l > EPS).unwrap_or(0.0);
            let prior = budget.loss[v] - taken;
            let upstream = graph
                .live_fanin(v)
                .map(|e| arr.get(&e.from).copied().unwrap_or(budget.arr[e.from]))
                .fold(None, |m: Option<f64>, x| Some(m.map_or(x, |m| m.max(x))))
                .unwrap_or(0.0);
            let value = prior + own.get(&v).copied().unwrap_or(0.0) + upstream;
            let before = arr.get(&v).copied().unwrap_or(budget.arr[v]);
            if (value - before).abs() <= EPS && !own.contains_key(&v) {
                continue;
            }
            arr.insert(v, value);
            for e in graph.live_fanout(v) {
                if queued.insert(e.to) {
                    heap.push(Reverse((graph.rank[e.to], e.to)));
                }
            }
        }

        // endpoints behind the failing pins
        let generation = self.next_generation();
        let mut stack: Vec<usize> = Vec::new();
        for &q in failing {
            if self.stamp[q] != generation {
                self.stamp[q] = generation;
                stack.push(q);
            }
        }
        let budget = &self.budgets[b];
        let mut worst: Option<(usize, f64, f64)> = None;
        while let Some(v) = stack.pop() {
            if let Some(&margin) = budget.margin.get(&v) {
                let loss = arr.get(&v).copied().unwrap_or(budget.arr[v]);
                if loss > margin + EPS && worst.is_none_or(|(_, l, m)| loss - margin > l - m) {
                    worst = Some((v, loss, margin));
                }
            }
            for e in graph.live_fanout(v) {
                if self.stamp[e.to] != generation {
                    self.stamp[e.to] = generation;
                    stack.push(e.to);
                }
            }
        }
        worst
    }

    fn check_electric(&self, effect: &Effect) -> Result<(), Refusal> {
        for (s, scene) in self.floors.scenes.iter().enumerate() {
            for e in &effect.electric[scene.corner] {
                let name = &self.graph.names[e.pin];
                let timer = self.timings[s].pins.get(name);
                let timer_limit = timer.and_then(|t| match e.check {
                    Check::Slew => t.max_slew,
                    Check::Cap => t.max_cap,
                    Check::Fanout => t.max_fanout.map(f64::from),
                });
                let limit = match (e.limit, timer_limit) {
                    (Some(a), Some(b)) => a.min(b),
                    (a, b) => match a.or(b) {
                        Some(l) => l,
                        None => continue,
                    },
                };
                let floor = scene.pins.get(name).copied().unwrap_or_default();
                let joined = e.joined || self.floors.joined.contains(name);
                let ceiling = self.floors.spend_ceiling_at(&floor, e.check, limit, joined);
                if e.value > ceiling + EPS {
                    let reason = match e.check {
                        Check::Slew => "slew",
                        Check::Cap => "cap",
                        Check::Fanout => "fanout",
                    };
                    return Err(Refusal {
                        reason,
                        scene: Some(s),
                        detail: format!(
                            "{} {:.3} limit {:.3} spending ceiling {:.3}{}",
                            name,
                            e.value,
                            limit,
                            ceiling,
                            if joined && e.check == Check::Slew { " on a joined net" } else { "" }
                        ),
                    });
                }
            }
        }
        Ok(())
    }

    // Adds an edit's estimated losses, or refuses it and leaves every
    // budget as it was.
    pub fn try_add(&mut self, effect: &Effect) -> Result<(), Refusal> {
        self.add(effect, true)
    }

    // Whether an edit would fit, leaving every budget as it was.
    pub fn probe(&mut self, effect: &Effect) -> Result<(), Refusal> {
        self.add(effect, false)
    }

    fn add(&mut self, effect: &Effect, keep: bool) -> Result<(), Refusal> {
        let busy = |reason: &str| Refusal {
            reason: "busy",
            scene: None,
            detail: reason.to_string(),
        };
        if effect.insts.iter().any(|i| self.insts.contains(i)) {
            return Err(busy("instance already in the batch"));
        }
        if effect.nets.iter().any(|n| self.nets.contains(n)) {
            return Err(busy("net already in the batch"));
        }
        if self.area + effect.area > self.floors.area + EPS {
            return Err(Refusal {
                reason: "area",
                scene: None,
                detail: format!(
                    "area {:.3} over the start's {:.3}",
                    self.area + effect.area,
                    self.floors.area
                ),
            });
        }
        self.check_electric(effect)?;

        self.undo.clear();
        for b in 0..self.budgets.len() {
            let (corner, hold) = (self.budgets[b].corner, self.budgets[b].hold);
            let mut changed = Vec::new();
            let mut sites = Vec::new();
            for d in &effect.deltas[corner] {
                let loss = if hold { -d.early } else { d.late };
                if loss <= EPS {
                    continue;
                }
                let value = self.budgets[b].loss[d.pin] + loss;
                self.set(b, Field::Loss, d.pin, value);
                sites.push(d.pin);
            }
            for &pin in &sites {
                self.forward(b, pin, &mut changed);
                self.backward(b, pin, &mut changed);
            }
            changed.extend(sites);

            let budget = &self.budgets[b];
            let mut failing = Vec::new();
            for &q in &changed {
                if budget.loss[q] <= EPS || budget.budget[q] == f64::INFINITY {
                    continue;
                }
                let loss = budget.arr[q] + budget.req[q];
                if loss > budget.budget[q] + EPS {
                    failing.push((q, loss));
                }
            }
            let Some(&(q, loss)) = failing.first() else {
                continue;
            };

            // A pin's budget pairs the loss of any path through it with the
            // tightest endpoint behind it. Where the edit also gains on some
            // of those paths, as a hold pad does beyond the cell whose input
            // got lighter, the endpoints are judged on their own paths.
            let signed: Vec<(usize, f64)> = effect.deltas[corner]
                .iter()
                .map(|d| (d.pin, if hold { -d.early } else { d.late }))
                .collect();
            let mut detail = format!(
                "{} slack {:.3} estimated loss {:.3} over its budget {:.3}",
                self.graph.names[q],
                budget.slack[q],
                loss,
                budget.budget[q].max(0.0)
            );
            if signed.iter().any(|&(_, l)| l < -EPS) {
                let pins: Vec<usize> = failing.iter().map(|&(p, _)| p).collect();
                match self.endpoint_losses(b, &signed, &pins) {
                    None => continue,
                    Some((e, loss, margin)) => {
                        detail = format!(
                            "{} slack {:.3} estimated loss {:.3} over its margin {:.3}",
                            self.graph.names[e],
                            self.budgets[b].slack[e],
                            loss,
                            margin.max(0.0)
                        )
                    }
                }
            }
            let reason = if hold { "hold_floor" } else { "setup_floor" };
            let scene = self.budgets[b].scene;
            self.rollback();
            return Err(Refusal {
                reason,
                scene: Some(scene),
                detail,
            });
        }

        if !keep {
            self.rollback();
            return Ok(());
        }
        self.undo.clear();
        self.area += effect.area;
        self.insts.extend(effect.insts.iter().copied());
        self.nets.extend(effect.nets.iter().copied());
        Ok(())
    }

    pub fn area(&self) -> f64 {
        self.area
    }
}

// ============================================================================
// Selection
// ============================================================================

#[derive(Default)]
pub struct Selection {
    pub chosen: Vec<Candidate>,
    pub refused: Vec<(Candidate, Refusal)>,
    pub deferred: Vec<Candidate>,
}

// Takes candidates in the order given until the batch is full.
pub fn select(tracker: &mut Tracker, candidates: Vec<Candidate>, limit: usize) -> Selection {
    let mut selection = Selection::default();
    let mut lines = 0;
    for candidate in candidates {
        if lines >= limit.max(1) {
            selection.deferred.push(candidate);
            continue;
        }
        match tracker.try_add(&candidate.effect) {
            Ok(()) => {
                lines += candidate.lines.len();
                selection.chosen.push(candidate);
            }
            Err(r) if r.reason == "busy" => selection.deferred.push(candidate),
            Err(r) => selection.refused.push((candidate, r)),
        }
    }
    selection
}

pub fn refusal_decline(floors: &Floors, candidate: &Candidate, refusal: &Refusal) -> Decline {
    let scene = refusal
        .scene
        .map(|s| floors.scenes[s].scene.name())
        .unwrap_or_else(|| "-".into());
    candidate.decline(
        refusal.reason,
        &scene,
        format!("estimate: {}", refusal.detail),
    )
}

// ============================================================================
// Verification
// ============================================================================

// Pins whose timing a light request asks for, and nets that stand for
// every pin on them after the edits
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Touched {
    pub pins: Vec<String>,
    pub nets: Vec<String>,
}

// The four scene timers, seen as one.
pub trait Timer {
    fn apply(&mut self, lines: &[EditLine]) -> crate::Result<()>;
    fn revert(&mut self, lines: &[EditLine]) -> crate::Result<()>;
    fn annotate(&mut self, nets: &[(String, [Rc; 2])]) -> crate::Result<()>;
    fn unannotated(&mut self) -> crate::Result<HashSet<String>>;
    // endpoint and pin timing of every scene, in the floors' order
    fn timing(&mut self) -> crate::Result<Vec<SceneTiming>>;

    // Every endpoint, but only the touched pins. A timer that cannot narrow
    // its dump gives the full one, which holds the same rows and more.
    fn timing_of(&mut self, touched: &Touched) -> crate::Result<Vec<SceneTiming>> {
        let _ = touched;
        self.timing()
    }
}

pub struct Outcome {
    pub kept: Vec<Candidate>,
    pub declines: Vec<Decline>,
    pub retry: Vec<Candidate>,
    pub timing: Option<Vec<SceneTiming>>,
}

fn lines_of(batch: &[Candidate], which: &[usize]) -> Vec<EditLine> {
    which
        .iter()
        .flat_map(|&k| batch[k].lines.iter().cloned())
        .collect()
}

// A cell's own nets are loaded again on revert as well, in case the timer
// dropped them when the master went back.
fn restores_of(batch: &[Candidate], which: &[usize]) -> Vec<(String, [Rc; 2])> {
    which
        .iter()
        .flat_map(|&k| {
            batch[k]
                .effect
                .restore
                .iter()
                .chain(batch[k].effect.keep.iter())
                .cloned()
        })
        .collect()
}

// Pins of the live edits' estimates and of the nets they change, by name,
// and the nets that the edits annotate or keep, which the timer expands with
// the pins they have after the edits (a new buffer's among them).
fn touched(graph: &Graph, batch: &[Candidate], live: &[bool]) -> Touched {
    let mut pins: Vec<usize> = Vec::new();
    let mut nets: Vec<String> = Vec::new();
    for (candidate, _) in batch.iter().zip(live).filter(|(_, &l)| l) {
        let effect = &candidate.effect;
        pins.extend(effect.deltas.iter().flatten().map(|d| d.pin));
        pins.extend(effect.electric.iter().flatten().map(|e| e.pin));
        for &net in &effect.nets {
            if net < graph.driver.len() {
                pins.extend(graph.driver[net]);
                pins.extend(graph.sinks[net].iter().copied());
            }
        }
        nets.extend(
            effect
                .annotate
                .iter()
                .chain(effect.keep.iter())
                .chain(effect.restore.iter())
                .map(|(name, _)| name.clone()),
        );
    }
    let mut pins: Vec<String> = pins
        .into_iter()
        .filter(|&p| p < graph.names.len())
        .map(|p| graph.names[p].clone())
        .collect();
    pins.sort_unstable();
    pins.dedup();
    nets.sort_unstable();
    nets.dedup();
    Touched { pins, nets }
}

// Clock pins of each register and the net of each sink pin, to find the
// registers that share a clock net with an endpoint. A register's Vt swap
// changes its clock pin's load, and with it the clock arrival at every
// register on that net, which the endpoint's data cone does not show.
struct ClockNets {
    clock_pins: HashMap<String, Vec<usize>>,
    net_of: Vec<usize>,
}

fn instance_of(name: &str) -> &str {
    name.rsplit_once('/').map(|(inst, _)| inst).unwrap_or(name)
}

impl ClockNets {
    fn new(graph: &Graph) -> ClockNets {
        let mut clock_pins: HashMap<String, Vec<usize>> = HashMap::new();
        for edge in &graph.edges {
            if edge.kind == EdgeKind::Launch {
                let pins = clock_pins
                    .entry(instance_of(&graph.names[edge.from]).to_string())
                    .or_default();
                if !pins.contains(&edge.from) {
                    pins.push(edge.from);
                }
            }
        }
        let mut net_of = vec![usize::MAX; graph.names.len()];
        for (net, sinks) in graph.sinks.iter().enumerate() {
            for &pin in sinks {
                if pin < net_of.len() {
                    net_of[pin] = net;
                }
            }
        }
        ClockNets { clock_pins, net_of }
    }

    // instances on the clock nets of the endpoint's own register and of the
    // registers that launch into its cone
    fn sharing(&self, graph: &Graph, endpoint: usize, cone: &[bool]) -> HashSet<String> {
        let mut registers: HashSet<&str> = HashSet::new();
        registers.insert(instance_of(&graph.names[endpoint]));
        for (pin, &inside) in cone.iter().enumerate() {
            if inside && graph.live_fanin(pin).any(|e| e.kind == EdgeKind::Launch) {
                registers.insert(instance_of(&graph.names[pin]));
            }
        }
        let mut nets: HashSet<usize> = HashSet::new();
        for register in registers {
            for &clock in self.clock_pins.get(register).into_iter().flatten() {
                if self.net_of[clock] != usize::MAX {
                    nets.insert(self.net_of[clock]);
                }
            }
        }
        nets.iter()
            .flat_map(|&net| graph.sinks[net].iter())
            .filter(|&&pin| pin < graph.names.len())
            .map(|&pin| instance_of(&graph.names[pin]).to_string())
            .collect()
    }
}

fn swapped_instances(candidate: &Candidate) -> impl Iterator<Item = &str> {
    candidate.lines.iter().filter_map(|line| match &line.edit {
        Edit::Swap { inst, .. } | Edit::Resize { inst, .. } => Some(inst.as_str()),
        _ => None,
    })
}

fn misses_of(
    floors: &Floors,
    timing: &[SceneTiming],
    joining: &HashSet<String>,
) -> (Vec<Miss>, Vec<ElectricMiss>) {
    let mut misses = Vec::new();
    let mut electric = Vec::new();
    for (s, t) in timing.iter().enumerate() {
        misses.extend(floors.endpoint_misses(s, t, Level::Spend));
        electric.extend(floors.electric_misses_joined(s, t, Level::Spend, joining));
    }
    (misses, electric)
}

// The pins of the nets that the batch's live buffer removals join, which
// have the joined spending ceiling (section 13.2)
fn joining_pins(graph: &Graph, batch: &[Candidate], live: &[bool]) -> HashSet<String> {
    batch
        .iter()
        .zip(live)
        .filter(|(_, &l)| l)
        .flat_map(|(c, _)| joined_pins(graph, &c.effect))
        .collect()
}

pub fn joined_pins(graph: &Graph, effect: &Effect) -> Vec<String> {
    effect
        .electric
        .iter()
        .flatten()
        .filter(|e| e.joined && e.pin < graph.names.len())
        .map(|e| graph.names[e.pin].clone())
        .collect()
}

// Applies a batch in every scene, annotates what it touched, and reverts
// edits in the fan-in of each endpoint below its spending floor, largest
// estimated loss first, until every endpoint and pin is back above its floor.
pub fn verify(
    timer: &mut dyn Timer,
    floors: &Floors,
    graph: &Graph,
    batch: Vec<Candidate>,
) -> crate::Result<Outcome> {
    let all: Vec<usize> = (0..batch.len()).collect();
    let mut declines = Vec::new();
    timer.apply(&lines_of(&batch, &all))?;

    // Annotation: new and merged nets always; the nets of a swapped or
    // resized cell only where the timer dropped what it had.
    let annotate: Vec<(String, [Rc; 2])> = batch
        .iter()
        .flat_map(|c| c.effect.annotate.iter().cloned())
        .collect();
    if !annotate.is_empty() {
        timer.annotate(&annotate)?;
    }
    let mut missing = timer.unannotated()?;
    let dropped: Vec<(String, [Rc; 2])> = batch
        .iter()
        .flat_map(|c| c.effect.keep.iter())
        .filter(|(n, _)| missing.contains(n))
        .cloned()
        .collect();
    if !dropped.is_empty() {
        timer.annotate(&dropped)?;
        missing = timer.unannotated()?;
    }
    let bare: Vec<usize> = all
        .iter()
        .copied()
        .filter(|&k| {
            let effect = &batch[k].effect;
            effect
                .annotate
                .iter()
                .chain(effect.keep.iter())
                .any(|(n, _)| missing.contains(n))
        })
        .collect();
    if !bare.is_empty() {
        timer.revert(&lines_of(&batch, &all))?;
        let restore = restores_of(&batch, &all);
        if !restore.is_empty() {
            timer.annotate(&restore)?;
        }
        let mut retry = Vec::new();
        for (k, candidate) in batch.into_iter().enumerate() {
            if bare.contains(&k) {
                let nets: Vec<&str> = candidate
                    .effect
                    .annotate
                    .iter()
                    .chain(candidate.effect.keep.iter())
                    .map(|(n, _)| n.as_str())
                    .filter(|n| missing.contains(*n))
                    .collect();
                declines.push(candidate.decline("unannotated", "-", nets.join(",")));
            } else {
                retry.push(candidate);
            }
        }
        return Ok(Outcome {
            kept: Vec::new(),
            declines,
            retry,
            timing: None,
        });
    }

    // The loop times every endpoint but only the touched pins. A batch that
    // passes is timed in full once, and a miss that only the full timing
    // shows keeps the loop on full timing from then on.
    let mut live: Vec<bool> = vec![true; batch.len()];
    let mut full = false;
    let mut timing;
    let mut clock_nets: Option<ClockNets> = None;

    // An endpoint that misses again after its culprit went reverts twice as
    // many edits of its cone the next time, so a miss that several edits
    // share takes a few iterations rather than one for each edit.
    let mut repeats: HashMap<(usize, String, bool), usize> = HashMap::new();
    loop {
        timing = if full {
            timer.timing()?
        } else {
            timer.timing_of(&touched(graph, &batch, &live))?
        };
        let joining = joining_pins(graph, &batch, &live);
        let (mut misses, mut electric) = misses_of(floors, &timing, &joining);
        if misses.is_empty() && electric.is_empty() {
            if full {
                break;
            }
            full = true;
            timing = timer.timing()?;
            (misses, electric) = misses_of(floors, &timing, &joining);
            if misses.is_empty() && electric.is_empty() {
                break;
            }
        }

        let mut revert: Vec<(usize, Decline)> = Vec::new();
        let mut chosen = vec![false; batch.len()];
        // An endpoint that misses in several scenes is one miss: its
        // culprits are ranked by their largest estimate over those scenes'
        // corners, and go once.
        let mut endpoints: Vec<(&str, bool, Vec<&Miss>)> = Vec::new();
        for miss in &misses {
            match endpoints
                .iter_mut()
                .find(|(pin, hold, _)| *pin == miss.pin && *hold == miss.hold)
            {
                Some((_, _, scenes)) => scenes.push(miss),
                None => endpoints.push((miss.pin.as_str(), miss.hold, vec![miss])),
            }
        }
        for (name, hold, scenes) in &endpoints {
            let Some(pin) = graph.pin(name) else {
                continue;
            };
            let cone = graph.fanin_cone(&[pin]);
            let corners: Vec<usize> = scenes.iter().map(|m| floors.scenes[m.scene].corner).collect();
            let loss = |k: usize| {
                corners
                    .iter()
                    .map(|&c| batch[k].loss(c, *hold))
                    .fold(f64::NEG_INFINITY, f64::max)
            };
            let mut culprits: Vec<usize> = (0..batch.len())
                .filter(|&k| {
                    live[k]
                        && corners
                            .iter()
                            .any(|&c| batch[k].effect.deltas[c].iter().any(|d| cone[d.pin]))
                })
                .collect();
            if culprits.is_empty() {
                let nets = clock_nets.get_or_insert_with(|| ClockNets::new(graph));
                let sharing = nets.sharing(graph, pin, &cone);
                culprits = (0..batch.len())
                    .filter(|&k| {
                        live[k] && swapped_instances(&batch[k]).any(|inst| sharing.contains(inst))
                    })
                    .collect();
            }
            culprits.sort_by(|&a, &b| loss(b).total_cmp(&loss(a)));
            let mut take = 1usize;
            for m in scenes {
                let seen = repeats.entry((m.scene, m.pin.clone(), m.hold)).or_insert(0);
                take = take.max(1usize << (*seen).min(6));
                *seen += 1;
            }
            let miss = scenes[0];
            for k in culprits.into_iter().take(take) {
                if chosen[k] {
                    continue;
                }
                chosen[k] = true;
                let reason = if miss.hold {
                    "hold_floor"
                } else {
                    "setup_floor"
                };
                let detail = format!(
                    "{} slack {:.3} floor {:.3}",
                    miss.pin, miss.slack, miss.floor
                );
                revert.push((
                    k,
                    batch[k].decline(reason, &floors.scenes[miss.scene].scene.name(), detail),
                ));
            }
        }
        for miss in &electric {
            for k in 0..batch.len() {
                if !live[k] || chosen[k] {
                    continue;
                }
                if batch[k].touches(graph, &miss.pin) {
                    chosen[k] = true;
                    let reason = match miss.check {
                        Check::Slew => "slew",
                        Check::Cap => "cap",
                        Check::Fanout => "fanout",
                    };
                    let detail = format!("{} {:.3} limit {:.3}", miss.pin, miss.value, miss.limit);
                    revert.push((
                        k,
                        batch[k].decline(reason, &floors.scenes[miss.scene].scene.name(), detail),
                    ));
                }
            }
        }

        // A miss that no edit in its cone explains is still this batch's,
        // because the timer saw nothing else change; the whole rest goes.
        if revert.is_empty() {
            let (reason, scene, detail) = match (misses.first(), electric.first()) {
                (Some(m), _) => (
                    if m.hold { "hold_floor" } else { "setup_floor" },
                    floors.scenes[m.scene].scene.name(),
                    format!(
                        "{} slack {:.3} floor {:.3}, not in any edit's cone",
                        m.pin, m.slack, m.floor
                    ),
                ),
                (None, Some(e)) => (
                    match e.check {
                        Check::Slew => "slew",
                        Check::Cap => "cap",
                        Check::Fanout => "fanout",
                    },
                    floors.scenes[e.scene].scene.name(),
                    format!(
                        "{} {:.3} limit {:.3}, not near any edit",
                        e.pin, e.value, e.limit
                    ),
                ),
                (None, None) => unreachable!(),
            };
            for k in 0..batch.len() {
                if live[k] {
                    revert.push((k, batch[k].decline(reason, &scene, detail.clone())));
                }
            }
        }
        if revert.is_empty() {
            break;
        }

        // A cell's own nets are loaded again only where the revert dropped
        // them, because every parasitics file read makes the timer start
        // over on the whole design.
        let which: Vec<usize> = revert.iter().map(|(k, _)| *k).collect();
        timer.revert(&lines_of(&batch, &which))?;
        let mut restore: Vec<(String, [Rc; 2])> = which
            .iter()
            .flat_map(|&k| batch[k].effect.restore.iter().cloned())
            .collect();
        if which.iter().any(|&k| !batch[k].effect.keep.is_empty()) {
            let missing = timer.unannotated()?;
            restore.extend(
                which
                    .iter()
                    .flat_map(|&k| batch[k].effect.keep.iter())
                    .filter(|(n, _)| missing.contains(n))
                    .cloned(),
            );
        }
        if !restore.is_empty() {
            timer.annotate(&restore)?;
        }
        for (k, decline) in revert {
            live[k] = false;
            declines.push(decline);
        }
        if !live.iter().any(|&l| l) {
            timing = timer.timing()?;
            break;
        }
    }

    let kept = batch
        .into_iter()
        .zip(live)
        .filter_map(|(c, l)| l.then_some(c))
        .collect();
    Ok(Outcome {
        kept,
        declines,
        retry: Vec::new(),
        timing: Some(timing),
    })
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
pub mod tests {
    use super::*;
    use crate::estimate::{testlib, Delta, FAST, SLOW};
    use crate::floors::Guards;
    use crate::model::{Design, Endpoint, Library, PinTiming, Scene};

    pub fn scenes() -> Vec<Scene> {
        let mut v = Vec::new();
        for mode in ["func", "test"] {
            for corner in ["slow", "fast"] {
                v.push(Scene {
                    mode: mode.into(),
                    corner: corner.into(),
                });
            }
        }
        v
    }

    // Every pin of a chain carries the same setup and hold slack; the one
    // endpoint r1/D starts at those slacks.
    pub fn start(design: &Design, setup: f64, hold: f64) -> Vec<(Scene, SceneTiming)> {
        scenes()
            .into_iter()
            .map(|s| {
                let mut t = testlib::flat_timing(design, 20.0, 4.0, setup, hold);
                t.endpoints.push(Endpoint {
                    pin: "r1/D".into(),
                    setup_slack: Some(setup),
                    hold_slack: Some(hold),
                    clock: "clk".into(),
                });
                (s, t)
            })
            .collect()
    }

    // A second endpoint at zero slack holds every scene's WNS at 0.
    pub fn add_zero_endpoint(timing: &mut [(Scene, SceneTiming)]) {
        for (_, t) in timing.iter_mut() {
            t.endpoints.push(Endpoint {
                pin: "other".into(),
                setup_slack: Some(0.0),
                hold_slack: Some(0.0),
                clock: "clk".into(),
            });
        }
    }

    // Guards of 10 ps for setup and 5 ps for hold, on a start of 10 um2
    pub fn floors(timing: &[(Scene, SceneTiming)]) -> Floors {
        Floors::new(
            timing,
            10.0,
            Guards {
                setup: 10.0,
                hold: 5.0,
            },
        )
    }

    fn effect_at(pin: usize, late: f64, early: f64) -> Effect {
        let d = Delta { pin, late, early };
        Effect {
            deltas: [vec![d], vec![d]],
            ..Default::default()
        }
    }

    fn fixture() -> (Library, Design, Graph, Vec<(Scene, SceneTiming)>) {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_SL", "BUFx2_SL", "BUFx2_SL"]);
        let graph = Graph::build(&design, &lib);
        // WNS 0 in every scene from a second endpoint, so r1/D at 30 ps has
        // a spending floor of 10 ps: 20 ps to spend
        let mut timing = start(&design, 30.0, 8.0);
        add_zero_endpoint(&mut timing);
        (lib, design, graph, timing)
    }

    #[test]
    fn losses_add_along_a_path() {
        let (_, _, graph, timing) = fixture();
        let floors = floors(&timing);
        let views: Vec<&SceneTiming> = timing.iter().map(|(_, t)| t).collect();
        let mut tracker = Tracker::new(&graph, &floors, views, 0.0);
        let u0 = graph.pin("u0/Y").unwrap();
        let u2 = graph.pin("u2/Y").unwrap();
        assert!(tracker.try_add(&effect_at(u0, 12.0, 0.0)).is_ok());
        // 12 + 9 passes the 20 ps to spend, on the same path
        let refusal = tracker.try_add(&effect_at(u2, 9.0, 0.0)).unwrap_err();
        assert_eq!(refusal.reason, "setup_floor");
        assert!(tracker.try_add(&effect_at(u2, 8.0, 0.0)).is_ok());

        // hold: 8 ps of slack, floor min(8, 0 + 5) = 5, so 3 ps of speed-up
        let u1 = graph.pin("u1/Y").unwrap();
        let refusal = tracker.try_add(&effect_at(u1, -4.0, -4.0)).unwrap_err();
        assert_eq!(refusal.reason, "hold_floor");
        assert!(tracker.try_add(&effect_at(u1, -2.0, -2.0)).is_ok());
        assert!(tracker.try_add(&effect_at(u1, 0.0, -1.5)).is_err());
    }

    // u0 feeds a critical endpoint (r1/D at 47.6, its own floor) through u1
    // and a roomy one (r2/D at 200, floor 57.6) directly; u0's worst path
    // has 50 ps. A path from u0 to r1/D has at least 50, so u0 can lose 2.4.
    #[test]
    fn budget_separates_critical_endpoints() {
        use crate::estimate::testlib::Builder;
        let lib = testlib::library();
        let mut b = Builder::new();
        b.inst("r0", "DFFx1_SL", 0)
            .inst("u0", "BUFx2_SL", 0)
            .inst("u1", "BUFx2_SL", 0)
            .inst("r1", "DFFx1_SL", 0)
            .inst("r2", "DFFx1_SL", 0);
        b.net("a", &["r0/QN", "u0/A"])
            .net("b", &["u0/Y", "u1/A", "r2/D"])
            .net("c", &["u1/Y", "r1/D"]);
        let design = b.build();
        let graph = Graph::build(&design, &lib);
        let make = |r1: f64, r2: f64| -> Vec<(Scene, SceneTiming)> {
            scenes()
                .into_iter()
                .map(|s| {
                    let mut t = testlib::flat_timing(&design, 20.0, 4.0, 300.0, 50.0);
                    t.pins.get_mut("u0/Y").unwrap().setup_slack = Some(50.0);
                    t.pins.get_mut("u1/Y").unwrap().setup_slack = Some(r1);
                    for (pin, slack) in [("r1/D", r1), ("r2/D", r2)] {
                        t.endpoints.push(Endpoint {
                            pin: pin.into(),
                            setup_slack: Some(slack),
                            hold_slack: Some(50.0),
                            clock: "clk".into(),
                        });
                    }
                    (s, t)
                })
                .collect()
        };
        let timing = make(47.6, 200.0);
        let floors = floors(&timing);
        assert_eq!(floors.scenes[0].endpoints["r2/D"].setup_spend, Some(57.6));
        let views: Vec<&SceneTiming> = timing.iter().map(|(_, t)| t).collect();
        let mut tracker = Tracker::new(&graph, &floors, views.clone(), 0.0);
        let u0 = graph.pin("u0/Y").unwrap();
        assert!(tracker.try_add(&effect_at(u0, 2.5, 0.0)).is_err());
        assert!(tracker.try_add(&effect_at(u0, 2.3, 0.0)).is_ok());
        // u1 lies on the critical path itself and can lose nothing
        let mut tracker = Tracker::new(&graph, &floors, views, 0.0);
        let u1 = graph.pin("u1/Y").unwrap();
        assert!(tracker.try_add(&effect_at(u1, 0.1, 0.0)).is_err());
    }

    #[test]
    fn refusal_leaves_budgets_untouched() {
        let (_, _, graph, timing) = fixture();
        let floors = floors(&timing);
        let views: Vec<&SceneTiming> = timing.iter().map(|(_, t)| t).collect();
        let mut tracker = Tracker::new(&graph, &floors, views, 0.0);
        let u0 = graph.pin("u0/Y").unwrap();
        assert!(tracker.try_add(&effect_at(u0, 25.0, 0.0)).is_err());
        assert!(tracker.try_add(&effect_at(u0, 19.0, 0.0)).is_ok());
        let mut area = effect_at(u0, 0.0, 0.0);
        area.area = 11.0;
        assert_eq!(tracker.try_add(&area).unwrap_err().reason, "area");
    }

    // A timer whose slack at r1/D falls by the late delta of every live edit
    // in the batch, as the estimate says, plus a hidden extra for one. While
    // an edit of an instance in `slews` is live, the pin named beside it,
    // on the net named next, has the slew given. The nets in `bare` never get parasitics, and a
    // revert drops those of the nets in `dropped` until they are annotated.
    pub struct FakeTimer {
        pub base: Vec<(Scene, SceneTiming)>,
        pub live: Vec<(EditLine, f64)>,
        pub cost: Box<dyn Fn(&EditLine) -> f64>,
        pub slews: Vec<(String, String, String, f64)>,
        pub bare: HashSet<String>,
        pub dropped: HashSet<String>,
        pub lost: HashSet<String>,
        pub annotated: Vec<String>,
        pub applied: usize,
        pub reverted: usize,
        pub full: usize,
        pub light: Vec<Touched>,
    }

    impl FakeTimer {
        pub fn new(base: &[(Scene, SceneTiming)], cost: Box<dyn Fn(&EditLine) -> f64>) -> Self {
            FakeTimer {
                base: base.to_vec(),
                live: Vec::new(),
                cost,
                slews: Vec::new(),
                bare: HashSet::new(),
                dropped: HashSet::new(),
                lost: HashSet::new(),
                annotated: Vec::new(),
                applied: 0,
                reverted: 0,
                full: 0,
                light: Vec::new(),
            }
        }

        fn now(&self) -> Vec<SceneTiming> {
            let loss: f64 = self.live.iter().map(|(_, c)| c).sum();
            let edited = |name: &str| {
                self.live.iter().any(|(l, _)| match &l.edit {
                    Edit::Swap { inst, .. } | Edit::InsertBuffer { inst, .. } => inst == name,
                    _ => false,
                })
            };
            self.base
                .iter()
                .map(|(_, t)| {
                    let mut t = t.clone();
                    for e in t.endpoints.iter_mut() {
                        if e.pin == "r1/D" {
                            e.setup_slack = e.setup_slack.map(|s| s - loss);
                        }
                    }
                    for (inst, pin, _, slew) in &self.slews {
                        if edited(inst) {
                            let row = t.pins.entry(pin.clone()).or_insert(PinTiming {
                                max_slew: Some(320.0),
                                ..Default::default()
                            });
                            row.slew = Some(*slew);
                        }
                    }
                    t
                })
                .collect()
        }
    }

    impl Timer for FakeTimer {
        fn apply(&mut self, lines: &[EditLine]) -> crate::Result<()> {
            for l in lines {
                let c = (self.cost)(l);
                self.live.push((l.clone(), c));
            }
            self.applied += lines.len();
            Ok(())
        }
        fn revert(&mut self, lines: &[EditLine]) -> crate::Result<()> {
            self.live.retain(|(l, _)| !lines.contains(l));
            self.reverted += lines.len();
            self.lost.extend(self.dropped.iter().cloned());
            Ok(())
        }
        fn annotate(&mut self, nets: &[(String, [Rc; 2])]) -> crate::Result<()> {
            for (net, _) in nets {
                self.lost.remove(net);
                self.annotated.push(net.clone());
            }
            Ok(())
        }
        fn unannotated(&mut self) -> crate::Result<HashSet<String>> {
            Ok(self.bare.union(&self.lost).cloned().collect())
        }
        fn timing(&mut self) -> crate::Result<Vec<SceneTiming>> {
            self.full += 1;
            Ok(self.now())
        }
        fn timing_of(&mut self, touched: &Touched) -> crate::Result<Vec<SceneTiming>> {
            self.light.push(touched.clone());
            let mut timing = self.now();
            let on_nets: Vec<&String> = self
                .slews
                .iter()
                .filter(|(_, _, net, _)| touched.nets.contains(net))
                .map(|(_, pin, _, _)| pin)
                .collect();
            for t in timing.iter_mut() {
                t.pins
                    .retain(|name, _| touched.pins.contains(name) || on_nets.contains(&name));
            }
            Ok(timing)
        }
    }

    fn swap(name: &str) -> Vec<EditLine> {
        vec![EditLine {
            group: 0,
            edit: crate::model::Edit::Swap {
                inst: name.into(),
                old: "BUFx2_SL".into(),
                new: "BUFx2_L".into(),
            },
        }]
    }

    #[test]
    fn verify_reverts_the_largest_in_the_cone() {
        let (lib, design, graph, timing) = fixture();
        let floors = floors(&timing);
        let views = testlib::Views::new(&graph, &timing[0].1, &timing[1].1);
        let est = views.estimator(&lib, &design, &graph);

        let mut batch = Vec::new();
        for name in ["u0", "u1", "u2"] {
            let inst = design.inst_by_name[name];
            let effect = est.master_change(inst, lib.by_name["BUFx2_L"]).unwrap();
            batch.push(Candidate {
                lines: vec![EditLine {
                    group: 0,
                    edit: crate::model::Edit::Swap {
                        inst: name.into(),
                        old: "BUFx2_SL".into(),
                        new: "BUFx2_L".into(),
                    },
                }],
                effect,
                label: name.into(),
                option: "swap BUFx2_L".into(),
                saved: 12.0,
            });
        }
        // estimated about 8.6 ps each; the timer sees u1's as 14 ps, so the
        // three cost 31 ps against 20 to spend
        let mut timer = FakeTimer::new(
            &timing,
            Box::new(|l: &EditLine| match &l.edit {
                crate::model::Edit::Swap { inst, .. } if inst == "u1" => 14.0,
                _ => 8.5,
            }),
        );
        // u1 estimated largest by a hair so that it goes first
        batch[1].effect.deltas[SLOW][0].late += 0.5;
        batch[1].effect.deltas[FAST][0].late += 0.5;
        timer.dropped.insert("n2".to_string());
        let outcome = verify(&mut timer, &floors, &graph, batch).unwrap();
        let kept: Vec<&str> = outcome.kept.iter().map(|c| c.label.as_str()).collect();
        assert_eq!(kept, vec!["u0", "u2"]);
        assert_eq!(outcome.declines.len(), 1);
        assert_eq!(outcome.declines[0].object, "u1");
        assert_eq!(outcome.declines[0].reason, "setup_floor");
        assert_eq!(timer.reverted, 1);
        // of u1's nets only the one that the revert dropped is read again
        assert_eq!(timer.annotated, vec!["n2".to_string()]);

        // the loop timed the touched pins only, twice, and the whole design
        // once at the end
        assert_eq!(timer.light.len(), 2);
        assert_eq!(timer.full, 1);
        let first = &timer.light[0];
        for pin in ["u0/Y", "u1/Y", "u2/Y"] {
            assert!(first.pins.iter().any(|p| p == pin), "{} not asked for", pin);
        }
        assert!(first.nets.iter().any(|n| n == "n1"));
        assert!(timer.light[1].pins.iter().all(|p| first.pins.contains(p)));
        assert_eq!(
            outcome.timing.unwrap()[0].pins.len(),
            timing[0].1.pins.len()
        );
    }

    // u2 lifts the slew at r1/D, which no edit's estimate names, so only the
    // full timing at the end of the loop shows it. u0 misses the setup
    // floor first and goes in the light loop.
    #[test]
    fn verify_reverts_a_miss_seen_only_in_full_timing() {
        let (_, _, graph, timing) = fixture();
        let floors = floors(&timing);
        let u0 = graph.pin("u0/Y").unwrap();
        let u2 = graph.pin("u2/Y").unwrap();
        let batch = vec![
            Candidate {
                lines: swap("u0"),
                effect: effect_at(u0, 9.0, 0.0),
                label: "u0".into(),
                option: "swap BUFx2_L".into(),
                saved: 12.0,
            },
            Candidate {
                lines: swap("u2"),
                effect: effect_at(u2, 1.0, 0.0),
                label: "u2".into(),
                option: "swap BUFx2_L".into(),
                saved: 12.0,
            },
        ];
        let mut timer = FakeTimer::new(
            &timing,
            Box::new(|l: &EditLine| match &l.edit {
                crate::model::Edit::Swap { inst, .. } if inst == "u0" => 25.0,
                _ => 0.0,
            }),
        );
        timer
            .slews
            .push(("u2".into(), "r1/D".into(), "n3".into(), 400.0));
        let outcome = verify(&mut timer, &floors, &graph, batch).unwrap();

        assert!(outcome.kept.is_empty());
        let reasons: Vec<(&str, &str)> = outcome
            .declines
            .iter()
            .map(|d| (d.object.as_str(), d.reason))
            .collect();
        assert_eq!(reasons, vec![("u0", "setup_floor"), ("u2", "slew")]);
        assert!(timer
            .light
            .iter()
            .all(|t| !t.pins.iter().any(|p| p == "r1/D")));
        assert_eq!(timer.light.len(), 2);
        // once at the end of the light loop, once after the last revert
        assert_eq!(timer.full, 2);
        let last = outcome.timing.unwrap();
        assert_eq!(last[0].pins["r1/D"].slew, Some(20.0));
    }

    // A buffer that a tree inserts is in no estimate; its output slew is
    // asked for through its new net, and a miss there reverts the tree alone.
    #[test]
    fn verify_reverts_the_tree_of_an_inserted_buffer() {
        let (_, _, graph, timing) = fixture();
        let floors = floors(&timing);
        let u0 = graph.pin("u0/Y").unwrap();
        let u2 = graph.pin("u2/Y").unwrap();
        let mut tree = effect_at(u2, 1.0, 0.0);
        tree.annotate.push(("rb0_net".into(), Default::default()));
        let batch = vec![
            Candidate {
                lines: swap("u0"),
                effect: effect_at(u0, 1.0, 0.0),
                label: "u0".into(),
                option: "swap BUFx2_L".into(),
                saved: 12.0,
            },
            Candidate {
                lines: vec![EditLine {
                    group: 1,
                    edit: Edit::InsertBuffer {
                        inst: "rb0".into(),
                        master: "BUFx2_R".into(),
                        x: 0,
                        y: 0,
                        orient: "R0".into(),
                        driving_net: "n3".into(),
                        new_net: "rb0_net".into(),
                        loads: vec!["r1/D".into()],
                    },
                }],
                effect: tree,
                label: "u2".into(),
                option: "tree".into(),
                saved: 12.0,
            },
        ];
        let mut timer = FakeTimer::new(&timing, Box::new(|_| 0.0));
        timer
            .slews
            .push(("rb0".into(), "rb0/Y".into(), "rb0_net".into(), 400.0));
        let outcome = verify(&mut timer, &floors, &graph, batch).unwrap();

        let kept: Vec<&str> = outcome.kept.iter().map(|c| c.label.as_str()).collect();
        assert_eq!(kept, vec!["u0"]);
        assert_eq!(outcome.declines.len(), 1);
        assert_eq!(outcome.declines[0].reason, "slew");
        assert!(outcome.declines[0].detail.starts_with("rb0/Y"));
        assert!(timer.light[0].nets.iter().any(|n| n == "rb0_net"));
        assert_eq!(timer.light.len(), 2);
        assert_eq!(timer.full, 1);
    }

    #[test]
    fn unannotated_net_refuses_the_batch() {
        let (lib, design, graph, timing) = fixture();
        let floors = floors(&timing);
        let views = testlib::Views::new(&graph, &timing[0].1, &timing[0].1);
        let est = views.estimator(&lib, &design, &graph);
        let u1 = design.inst_by_name["u1"];
        let effect = est.removal(&[u1]).unwrap();
        let u0 = design.inst_by_name["u0"];
        let swap = est.master_change(u0, lib.by_name["BUFx2_L"]).unwrap();
        let batch = vec![
            Candidate {
                lines: vec![],
                effect,
                label: "u1".into(),
                option: "remove".into(),
                saved: 13.0,
            },
            Candidate {
                lines: vec![],
                effect: swap,
                label: "u0".into(),
                option: "swap".into(),
                saved: 12.0,
            },
        ];
        let mut timer = FakeTimer::new(&timing, Box::new(|_| 0.0));
        timer.bare.insert("n1".to_string());
        let outcome = verify(&mut timer, &floors, &graph, batch).unwrap();
        assert!(outcome.kept.is_empty());
        // u0's swap touches n0 and n1, the removal n1: both wait or go
        assert_eq!(outcome.declines.len() + outcome.retry.len(), 2);
        assert!(outcome.declines.iter().all(|d| d.reason == "unannotated"));
    }
}
