// ----------------------------------------------------------------------------
// estimate.rs : NLDM and Elmore estimates of edit delay
// ----------------------------------------------------------------------------

use std::collections::HashMap;

use crate::graph::{buffer_pin_names, signal_pins, timing_view, Graph};
use crate::model::{Arc, ArcKind, Corner, Design, LibPin, Library, PinDir, SceneTiming, Table};
use crate::spef::{NetRc, NodeKind};

pub const SLOW: usize = 0;
pub const FAST: usize = 1;
pub const CORNERS: [Corner; 2] = [Corner::Slow, Corner::Fast];

// 10-90 ramp of a step through an RC line, for the PERI slew metric
const LN9: f64 = 2.197_224_577;

// ============================================================================
// Table lookup
// ============================================================================

fn segment(index: &[f64], x: f64) -> (usize, usize, f64) {
    if index.len() < 2 {
        return (0, 0, 0.0);
    }
    let mut i = 0;
    while i + 2 < index.len() && x > index[i + 1] {
        i += 1;
    }
    let span = index[i + 1] - index[i];
    let t = if span.abs() > 0.0 {
        (x - index[i]) / span
    } else {
        0.0
    };
    (i, i + 1, t)
}

// Bilinear in (input slew, load); outside the index the end segments are
// extended linearly rather than clamped.
pub fn lookup(table: &Table, slew: f64, load: f64) -> Option<f64> {
    let n1 = table.index1.len().max(1);
    let n2 = table.index2.len().max(1);
    if table.values.is_empty() || table.values.len() < n1 * n2 {
        return None;
    }
    let (i0, i1, t) = segment(&table.index1, slew);
    let (j0, j1, u) = segment(&table.index2, load);
    let v = |i: usize, j: usize| table.values[i * n2 + j];
    Some(
        (1.0 - t) * (1.0 - u) * v(i0, j0)
            + t * (1.0 - u) * v(i1, j0)
            + (1.0 - t) * u * v(i0, j1)
            + t * u * v(i1, j1),
    )
}

#[derive(Clone, Copy, Debug, PartialEq)]
pub struct ArcValue {
    pub late: f64,
    pub early: f64,
    pub slew_late: f64,
    pub slew_early: f64,
}

fn pair(a: Option<f64>, b: Option<f64>) -> Option<(f64, f64)> {
    match (a, b) {
        (Some(x), Some(y)) => Some((x.max(y), x.min(y))),
        (Some(x), None) | (None, Some(x)) => Some((x, x)),
        (None, None) => None,
    }
}

pub fn eval_arc(arc: &Arc, slew: f64, load: f64) -> Option<ArcValue> {
    let (late, early) = pair(
        lookup(&arc.rise_delay, slew, load),
        lookup(&arc.fall_delay, slew, load),
    )?;
    let (slew_late, slew_early) = pair(
        lookup(&arc.rise_slew, slew, load),
        lookup(&arc.fall_slew, slew, load),
    )
    .unwrap_or((slew, slew));
    Some(ArcValue {
        late,
        early,
        slew_late,
        slew_early,
    })
}

// ============================================================================
// RC trees
// ============================================================================

// Wire capacitance per node (coupling taken to ground), resistors in kOhm so
// that kOhm times fF gives ps; pins are named INST/PIN or by port.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Rc {
    pub cap: Vec<f64>,
    pub res: Vec<(usize, usize, f64)>,
    pub pins: Vec<(String, usize)>,
}

#[derive(Clone, Debug, Default)]
pub struct Elmore {
    pub total_cap: f64,
    pub delay: HashMap<String, f64>,
    pub resistance: HashMap<String, f64>,
}

impl Rc {
    pub fn lumped(pins: &[String], wire_cap: f64) -> Rc {
        Rc {
            cap: vec![wire_cap.max(0.0)],
            res: Vec::new(),
            pins: pins.iter().map(|p| (p.clone(), 0)).collect(),
        }
    }

    pub fn wire_cap(&self) -> f64 {
        self.cap.iter().sum()
    }

    pub fn node_of(&self, pin: &str) -> Option<usize> {
        self.pins.iter().find(|(p, _)| p == pin).map(|&(_, n)| n)
    }

    pub fn has_pin(&self, pin: &str) -> bool {
        self.node_of(pin).is_some()
    }

    pub fn elmore(&self, root: &str, pin_cap: &dyn Fn(&str) -> f64) -> Option<Elmore> {
        let root = self.node_of(root)?;
        let n = self.cap.len();
        let mut node_cap = self.cap.clone();
        let mut total = self.wire_cap();
        for (pin, node) in &self.pins {
            let c = pin_cap(pin);
            node_cap[*node] += c;
            total += c;
        }

        let mut adjacent: Vec<Vec<(usize, f64)>> = vec![Vec::new(); n];
        for &(a, b, r) in &self.res {
            if a < n && b < n && a != b {
                adjacent[a].push((b, r));
                adjacent[b].push((a, r));
            }
        }

        // spanning tree from the driver; resistor loops keep their first path
        let mut parent: Vec<Option<(usize, f64)>> = vec![None; n];
        let mut seen = vec![false; n];
        let mut order = vec![root];
        seen[root] = true;
        let mut k = 0;
        while k < order.len() {
            let v = order[k];
            k += 1;
            for &(w, r) in &adjacent[v] {
                if !seen[w] {
                    seen[w] = true;
                    parent[w] = Some((v, r));
                    order.push(w);
                }
            }
        }

        let mut down = node_cap;
        for &v in order.iter().rev() {
            if let Some((p, _)) = parent[v] {
                down[p] += down[v];
            }
        }
        let mut delay = vec![0.0; n];
        let mut resistance = vec![0.0; n];
        for &v in &order {
            if let Some((p, r)) = parent[v] {
                delay[v] = delay[p] + r * down[v];
                resistance[v] = resistance[p] + r;
            }
        }

        let mut result = Elmore {
            total_cap: total,
            ..Default::default()
        };
        for (pin, node) in &self.pins {
            result.delay.insert(pin.clone(), delay[*node]);
            result.resistance.insert(pin.clone(), resistance[*node]);
        }
        Some(result)
    }

    // Joins a child net into this one where a removed buffer stood: the
    // buffer's input pin here and its output pin on the child become one
    // node and both pins disappear.
    pub fn splice(&self, at: &str, child: &Rc, child_root: &str) -> Option<Rc> {
        let here = self.node_of(at)?;
        let there = child.node_of(child_root)?;
        let offset = self.cap.len();
        let mut merged = self.clone();
        merged.cap.extend(child.cap.iter().copied());
        merged.res.extend(
            child
                .res
                .iter()
                .map(|&(a, b, r)| (a + offset, b + offset, r)),
        );
        merged.res.push((here, there + offset, 0.0));
        merged.pins.retain(|(p, _)| p != at);
        merged.pins.extend(
            child
                .pins
                .iter()
                .filter(|(p, _)| p != child_root)
                .map(|(p, n)| (p.clone(), n + offset)),
        );
        Some(merged)
    }

    pub fn rename_pin(&mut self, from: &str, to: &str) {
        for (p, _) in self.pins.iter_mut() {
            if p == from {
                *p = to.to_string();
            }
        }
    }
}

// ============================================================================
// SPEF nets
// ============================================================================

// Names already carrying SPEF escapes are left as they are.
fn spef_escape(name: &str) -> String {
    if name.contains('\\') {
        return name.to_string();
    }
    let mut out = String::with_capacity(name.len() + 4);
    for ch in name.chars() {
        if !(ch.is_ascii_alphanumeric() || ch == '_') {
            out.push('\\');
        }
        out.push(ch);
    }
    out
}

pub fn spef_unescape(name: &str) -> String {
    let mut out = String::with_capacity(name.len());
    let mut chars = name.chars();
    while let Some(ch) = chars.next() {
        if ch == '\\' {
            if let Some(next) = chars.next() {
                out.push(next);
            }
        } else {
            out.push(ch);
        }
    }
    out
}

// A net read from SPEF, with its pins renamed to the design's pin names;
// pins the design does not know are dropped from the pin list.
pub fn from_spef(net: &NetRc, design_pin: &dyn Fn(&str) -> Option<String>) -> Rc {
    let mut rc = Rc {
        cap: vec![0.0; net.nodes.len()],
        res: net.res.clone(),
        pins: Vec::new(),
    };
    for &(node, c) in &net.ground {
        rc.cap[node] += c;
    }
    for (node, _, c) in &net.coupling {
        rc.cap[*node] += c;
    }
    for conn in &net.conns {
        if net.nodes[conn.node].kind == NodeKind::Internal {
            continue;
        }
        if let Some(name) = design_pin(&net.pin_name(conn.node)) {
            rc.pins.push((name, conn.node));
        }
    }
    rc
}

// The partial SPEF form of a net; pins that share a node are tied to it by
// a tenth of an ohm, since SPEF gives every pin a node of its own.
pub fn to_spef(net: &str, rc: &Rc, dir: &dyn Fn(&str) -> PinDir) -> NetRc {
    let mut out = NetRc::new(&spef_escape(net));
    let nodes: Vec<usize> = (0..rc.cap.len()).map(|_| out.internal_node()).collect();
    for (node, c) in rc.cap.iter().enumerate() {
        if *c > 0.0 {
            out.add_cap(nodes[node], *c);
        }
    }
    for &(a, b, r) in &rc.res {
        out.add_res(nodes[a], nodes[b], r.max(1e-6));
    }
    for (pin, node) in &rc.pins {
        let at = match pin.rsplit_once('/') {
            Some((inst, name)) => out.pin_node(&spef_escape(inst), &spef_escape(name), dir(pin)),
            None => out.port_node(&spef_escape(pin), dir(pin)),
        };
        out.add_res(nodes[*node], at, 1e-4);
    }
    out
}

// Parasitics the tool believes in, by net name, for one corner.
#[derive(Clone, Debug, Default)]
pub struct RouteModel {
    pub nets: HashMap<String, Rc>,
}

// ============================================================================
// Corner data
// ============================================================================

// Slew and load at each pin, the worst over the scenes of one corner.
#[derive(Clone, Debug)]
pub struct CornerData {
    pub corner: Corner,
    pub slew: Vec<f64>,
    pub load: Vec<f64>,
}

impl CornerData {
    pub fn from_timing(graph: &Graph, corner: Corner, timings: &[&SceneTiming]) -> CornerData {
        let n = graph.names.len();
        let mut slew = vec![0.0f64; n];
        let mut load = vec![0.0f64; n];
        for timing in timings {
            for (p, name) in graph.names.iter().enumerate() {
                if let Some(t) = timing.pins.get(name) {
                    if let Some(s) = t.slew {
                        slew[p] = slew[p].max(s);
                    }
                    if let Some(c) = t.cap {
                        load[p] = load[p].max(c);
                    }
                }
            }
        }
        CornerData { corner, slew, load }
    }
}

// ============================================================================
// Edit effects
// ============================================================================

// Change in the latest and earliest arrival at a pin, given unchanged
// arrivals at its fan-in; for a register data pin it also carries the
// change in setup (late) and hold (early, negated) time.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct Delta {
    pub pin: usize,
    pub late: f64,
    pub early: f64,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Check {
    Slew,
    Cap,
    Fanout,
}

// A predicted electrical value; limit None keeps the limit the timer reports.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct Electric {
    pub pin: usize,
    pub check: Check,
    pub value: f64,
    pub limit: Option<f64>,
    // on a net that a buffer removal joins (section 13.2)
    pub joined: bool,
}

#[derive(Clone, Debug, Default)]
pub struct Effect {
    pub deltas: [Vec<Delta>; 2],
    pub electric: [Vec<Electric>; 2],
    pub nets: Vec<usize>,
    pub insts: Vec<usize>,
    pub area: f64,
    pub leakage: f64,
    // parasitics of touched nets after the edit and before it, slow and fast
    pub annotate: Vec<(String, [Rc; 2])>,
    pub restore: Vec<(String, [Rc; 2])>,
    // nets whose parasitics should survive the edit, with the ones to load
    // should the timer drop them
    pub keep: Vec<(String, [Rc; 2])>,
    // delay added through a changed cell's own arcs and its driver's
    pub local: [f64; 2],
}

impl Effect {
    pub fn delay_added(&self) -> f64 {
        self.deltas[SLOW].iter().map(|d| d.late).fold(0.0, f64::max)
    }

    pub fn sites(&self) -> Vec<usize> {
        let mut pins: Vec<usize> = self.deltas.iter().flatten().map(|d| d.pin).collect();
        pins.sort_unstable();
        pins.dedup();
        pins
    }
}

#[derive(Default)]
struct Acc {
    map: HashMap<usize, (f64, f64)>,
    order: Vec<usize>,
}

impl Acc {
    fn add(&mut self, pin: usize, late: f64, early: f64) {
        if late.abs() < 1e-9 && early.abs() < 1e-9 {
            return;
        }
        let entry = self.map.entry(pin).or_insert_with(|| {
            self.order.push(pin);
            (0.0, 0.0)
        });
        entry.0 += late;
        entry.1 += early;
    }

    fn into_deltas(self) -> Vec<Delta> {
        self.order
            .iter()
            .map(|p| {
                let (late, early) = self.map[p];
                Delta {
                    pin: *p,
                    late,
                    early,
                }
            })
            .collect()
    }
}

pub struct Estimator<'a> {
    pub lib: &'a Library,
    pub design: &'a Design,
    pub graph: &'a Graph,
    pub corners: [&'a CornerData; 2],
    pub routes: [&'a RouteModel; 2],
    pub overlay: Option<[&'a RouteModel; 2]>,
    pub masters: Vec<Option<usize>>,
}

impl<'a> Estimator<'a> {
    pub fn new(
        lib: &'a Library,
        design: &'a Design,
        graph: &'a Graph,
        corners: [&'a CornerData; 2],
        routes: [&'a RouteModel; 2],
    ) -> Estimator<'a> {
        let masters = graph.master.clone();
        Estimator {
            lib,
            design,
            graph,
            corners,
            routes,
            overlay: None,
            masters,
        }
    }

    // nets that the change list so far has rebuilt, ahead of the start's
    pub fn with_overlay(mut self, overlay: [&'a RouteModel; 2]) -> Estimator<'a> {
        self.overlay = Some(overlay);
        self
    }

    fn lib_pin(&self, master: usize, corner: usize, pin: &str) -> Option<&'a LibPin> {
        let view = self.lib.masters[master]
            .views
            .get(&CORNERS[corner])
            .or_else(|| timing_view(self.lib, master))?;
        view.pins.iter().find(|p| p.name == pin)
    }

    fn arcs(&self, master: usize, corner: usize) -> &'a [Arc] {
        self.lib.masters[master]
            .views
            .get(&CORNERS[corner])
            .map(|v| v.arcs.as_slice())
            .unwrap_or(&[])
    }

    pub fn leakage(&self, master: usize) -> f64 {
        self.lib.masters[master]
            .views
            .get(&Corner::Typical)
            .map(|v| v.leakage)
            .unwrap_or(0.0)
    }

    // capacitance of a design pin with its current master, or with another
    pub fn pin_cap(&self, corner: usize, pin: usize, master: Option<usize>) -> f64 {
        let p = &self.design.pins[pin];
        let Some(inst) = p.inst else { return 0.0 };
        let Some(m) = master.or(self.masters[inst]) else {
            return 0.0;
        };
        self.lib_pin(m, corner, &p.pin)
            .map(|lp| lp.cap)
            .unwrap_or(0.0)
    }

    pub fn pin_cap_by_name(&self, corner: usize, name: &str) -> f64 {
        self.graph
            .pin(name)
            .map(|p| self.pin_cap(corner, p, None))
            .unwrap_or(0.0)
    }

    fn pin_named(&self, inst: usize, name: &str) -> Option<usize> {
        self.graph.inst_pin(self.design, inst, name)
    }

    // Arcs of the new master of the given kinds, each with the same arc of
    // the old master and the instance's pins at its two ends.
    fn matched_arcs(
        &self,
        inst: usize,
        old: usize,
        new: usize,
        corner: usize,
        kinds: &[ArcKind],
    ) -> Vec<(&'a Arc, &'a Arc, usize, usize)> {
        let old_arcs = self.arcs(old, corner);
        self.arcs(new, corner)
            .iter()
            .filter(|arc| kinds.contains(&arc.kind))
            .filter_map(|arc| {
                let before = old_arcs
                    .iter()
                    .find(|a| a.from == arc.from && a.to == arc.to && a.kind == arc.kind)?;
                let from = self.pin_named(inst, &arc.from)?;
                let to = self.pin_named(inst, &arc.to)?;
                Some((before, arc, from, to))
            })
            .collect()
    }

    fn net_pins(&self, net: usize) -> Vec<String> {
        self.design.nets[net]
            .pins
            .iter()
            .map(|&p| self.graph.names[p].clone())
            .collect()
    }

    // the tool's RC for a net, or one lumped node holding the wire load
    pub fn rc(&self, corner: usize, net: usize) -> Rc {
        let name = &self.design.nets[net].name;
        if let Some(rc) = self.overlay.and_then(|o| o[corner].nets.get(name)) {
            return rc.clone();
        }
        if let Some(rc) = self.routes[corner].nets.get(name) {
            return rc.clone();
        }
        let pins = self.net_pins(net);
        let wire = match self.graph.driver[net] {
            Some(d) => {
                let pin_load: f64 = self.design.nets[net]
                    .pins
                    .iter()
                    .filter(|&&p| p != d)
                    .map(|&p| self.pin_cap(corner, p, None))
                    .sum();
                self.corners[corner].load[d] - pin_load
            }
            None => 0.0,
        };
        Rc::lumped(&pins, wire)
    }

    fn elmore(&self, corner: usize, rc: &Rc, root: &str) -> Option<Elmore> {
        rc.elmore(root, &|pin| self.pin_cap_by_name(corner, pin))
    }

    // Delay change at the outputs of a cell whose input pin sees a new slew.
    fn slew_effect(
        &self,
        acc: &mut Acc,
        corner: usize,
        sink: usize,
        slew_change: f64,
        master: Option<usize>,
    ) {
        if slew_change.abs() < 1e-3 {
            return;
        }
        let p = &self.design.pins[sink];
        let Some(inst) = p.inst else { return };
        let Some(m) = master.or(self.masters[inst]) else {
            return;
        };
        let data = self.corners[corner];
        let slew = data.slew[sink];
        let mut worst: HashMap<usize, (f64, f64)> = HashMap::new();
        for arc in self.arcs(m, corner) {
            if arc.from != p.pin
                || !matches!(arc.kind, ArcKind::Combinational | ArcKind::ClockToOutput)
            {
                continue;
            }
            let Some(out) = self.pin_named(inst, &arc.to) else {
                continue;
            };
            let load = data.load[out];
            let (Some(before), Some(after)) = (
                eval_arc(arc, slew, load),
                eval_arc(arc, slew + slew_change, load),
            ) else {
                continue;
            };
            let e = worst
                .entry(out)
                .or_insert((f64::NEG_INFINITY, f64::INFINITY));
            e.0 = e.0.max(after.late - before.late);
            e.1 = e.1.min(after.early - before.early);
        }
        for (out, (late, early)) in worst {
            acc.add(out, late, early);
        }
    }

    // Delay and slew change of a driver's arcs when its load moves.
    fn driver_effect(
        &self,
        acc: &mut Acc,
        corner: usize,
        driver: usize,
        new_load: f64,
    ) -> Option<(f64, f64)> {
        let p = &self.design.pins[driver];
        let inst = p.inst?;
        let m = self.masters[inst]?;
        let data = self.corners[corner];
        let old_load = data.load[driver];
        let mut late = f64::NEG_INFINITY;
        let mut early = f64::INFINITY;
        let mut slew_late = f64::NEG_INFINITY;
        let mut new_slew = 0.0f64;
        for arc in self.arcs(m, corner) {
            if arc.to != p.pin
                || !matches!(arc.kind, ArcKind::Combinational | ArcKind::ClockToOutput)
            {
                continue;
            }
            let Some(from) = self.pin_named(inst, &arc.from) else {
                continue;
            };
            let slew = data.slew[from];
            let (Some(before), Some(after)) =
                (eval_arc(arc, slew, old_load), eval_arc(arc, slew, new_load))
            else {
                continue;
            };
            late = late.max(after.late - before.late);
            early = early.min(after.early - before.early);
            slew_late = slew_late.max(after.slew_late - before.slew_late);
            new_slew = new_slew.max(after.slew_late);
        }
        if !late.is_finite() {
            return None;
        }
        acc.add(driver, late, early);
        Some((slew_late, new_slew))
    }

    // ------------------------------------------------------------------------
    // Swap or resize
    // ------------------------------------------------------------------------

    pub fn master_change(&self, inst: usize, new: usize) -> Option<Effect> {
        let old = self.masters[inst]?;
        let mut effect = Effect {
            insts: vec![inst],
            area: self.lib.masters[new].area - self.lib.masters[old].area,
            leakage: self.leakage(new) - self.leakage(old),
            ..Default::default()
        };
        let pins: Vec<usize> = signal_pins(self.design, inst).collect();

        for corner in [SLOW, FAST] {
            let data = self.corners[corner];
            let mut acc = Acc::default();
            let mut driver_late: Option<f64> = None;
            let mut input_slew: HashMap<usize, f64> = HashMap::new();

            // input pin capacitance seen by each driver
            for &pin in &pins {
                if self.design.pins[pin].dir != PinDir::Input {
                    continue;
                }
                let change =
                    self.pin_cap(corner, pin, Some(new)) - self.pin_cap(corner, pin, Some(old));
                if change.abs() < 1e-6 {
                    continue;
                }
                let net = self.design.pin_net[pin];
                let Some(driver) = self.graph.driver[net] else {
                    continue;
                };
                if let Some((slew_change, new_slew)) =
                    self.driver_effect(&mut acc, corner, driver, data.load[driver] + change)
                {
                    input_slew.insert(pin, slew_change);
                    if let Some(&(late, _)) = acc.map.get(&driver) {
                        driver_late = Some(driver_late.map_or(late, |d: f64| d.max(late)));
                    }
                    effect.electric[corner].push(Electric {
                        pin: driver,
                        check: Check::Cap,
                        value: data.load[driver] + change,
                        limit: None,
                        joined: false,
                    });
                    effect.electric[corner].push(Electric {
                        pin: driver,
                        check: Check::Slew,
                        value: new_slew.max(data.slew[driver] + slew_change),
                        limit: None,
                        joined: false,
                    });
                    for &sink in &self.graph.sinks[net] {
                        if self.design.pins[sink].inst != Some(inst) {
                            self.slew_effect(&mut acc, corner, sink, slew_change, None);
                        }
                    }
                }
                let rc = self.rc(corner, net);
                if let Some(elmore) = self.elmore(corner, &rc, &self.graph.names[driver]) {
                    let r = elmore
                        .resistance
                        .get(&self.graph.names[pin])
                        .copied()
                        .unwrap_or(0.0);
                    acc.add(pin, r * change, r * change);
                }
            }

            // own arcs with the new master
            let mut out_slew: HashMap<usize, f64> = HashMap::new();
            let mut worst: HashMap<usize, (f64, f64)> = HashMap::new();
            let delay_kinds = [ArcKind::Combinational, ArcKind::ClockToOutput];
            for (before_arc, arc, from, to) in
                self.matched_arcs(inst, old, new, corner, &delay_kinds)
            {
                let slew = data.slew[from];
                let load = data.load[to];
                let shifted = slew + input_slew.get(&from).copied().unwrap_or(0.0);
                let (Some(before), Some(after)) = (
                    eval_arc(before_arc, slew, load),
                    eval_arc(arc, shifted, load),
                ) else {
                    continue;
                };
                let e = worst
                    .entry(to)
                    .or_insert((f64::NEG_INFINITY, f64::INFINITY));
                e.0 = e.0.max(after.late - before.late);
                e.1 = e.1.min(after.early - before.early);
                let s = out_slew.entry(to).or_insert(f64::NEG_INFINITY);
                *s = s.max(after.slew_late - before.slew_late);
            }
            for (&out, &(late, early)) in &worst {
                acc.add(out, late, early);
            }
            let own_late = worst
                .values()
                .map(|w| w.0)
                .fold(f64::NEG_INFINITY, f64::max);
            effect.local[corner] =
                driver_late.unwrap_or(0.0) + if own_late.is_finite() { own_late } else { 0.0 };

            // output slew into the loads, and the new pin limits
            for (&out, &slew_change) in &out_slew {
                let net = self.design.pin_net[out];
                effect.electric[corner].push(Electric {
                    pin: out,
                    check: Check::Slew,
                    value: data.slew[out] + slew_change,
                    limit: None,
                    joined: false,
                });
                let name = &self.design.pins[out].pin;
                let old_limit = self.lib_pin(old, corner, name).and_then(|p| p.max_cap);
                let new_limit = self.lib_pin(new, corner, name).and_then(|p| p.max_cap);
                if new_limit.is_some() && new_limit != old_limit {
                    effect.electric[corner].push(Electric {
                        pin: out,
                        check: Check::Cap,
                        value: data.load[out],
                        limit: new_limit,
                        joined: false,
                    });
                }
                for &sink in &self.graph.sinks[net] {
                    self.slew_effect(&mut acc, corner, sink, slew_change, None);
                    effect.electric[corner].push(Electric {
                        pin: sink,
                        check: Check::Slew,
                        value: data.slew[sink] + slew_change,
                        limit: None,
                        joined: false,
                    });
                }
            }

            // setup and hold time of a register's data pins
            let check_kinds = [ArcKind::Setup, ArcKind::Hold];
            for (before_arc, arc, clock, data_pin) in
                self.matched_arcs(inst, old, new, corner, &check_kinds)
            {
                let (cs, ds) = (data.slew[clock], data.slew[data_pin]);
                let (Some(before), Some(after)) =
                    (eval_arc(before_arc, cs, ds), eval_arc(arc, cs, ds))
                else {
                    continue;
                };
                let change = after.late - before.late;
                if arc.kind == ArcKind::Setup {
                    acc.add(data_pin, change, 0.0);
                } else {
                    acc.add(data_pin, 0.0, -change);
                }
            }

            effect.deltas[corner] = acc.into_deltas();
        }

        // the cell's nets keep their wires, but the timer may drop their
        // parasitics when the master changes
        let mut nets: Vec<usize> = pins.iter().map(|&p| self.design.pin_net[p]).collect();
        nets.sort_unstable();
        nets.dedup();
        for net in nets {
            let rcs = [self.rc(SLOW, net), self.rc(FAST, net)];
            effect.keep.push((self.design.nets[net].name.clone(), rcs));
        }
        Some(effect)
    }

    // Largest delay added along one path, summing the changes at every
    // pin it passes: a downsize that lightens its driver gains there what
    // it loses in its own arc.
    pub fn path_added(&self, effect: &Effect, corner: usize) -> f64 {
        let deltas = &effect.deltas[corner];
        if deltas.is_empty() {
            return 0.0;
        }
        let mut order: Vec<&Delta> = deltas.iter().collect();
        order.sort_by_key(|d| self.graph.rank[d.pin]);
        let mut total: Vec<f64> = Vec::with_capacity(order.len());
        for (k, d) in order.iter().enumerate() {
            let ancestors = self.graph.fanin_cone(&[d.pin]);
            let before = (0..k)
                .filter(|&j| ancestors[order[j].pin])
                .map(|j| total[j])
                .fold(0.0, f64::max);
            total.push(d.late + before);
        }
        total.into_iter().fold(f64::NEG_INFINITY, f64::max)
    }

    pub fn structural(&self, inst: usize) -> Vec<usize> {
        let mut nets: Vec<usize> = signal_pins(self.design, inst)
            .map(|p| self.design.pin_net[p])
            .collect();
        nets.sort_unstable();
        nets.dedup();
        nets
    }

    // ------------------------------------------------------------------------
    // Buffer removal
    // ------------------------------------------------------------------------

    pub fn buffer_pins(&self, inst: usize) -> Option<(usize, usize)> {
        let mut input = None;
        let mut output = None;
        for p in signal_pins(self.design, inst) {
            match self.design.pins[p].dir {
                PinDir::Input if input.is_none() => input = Some(p),
                PinDir::Output if output.is_none() => output = Some(p),
                PinDir::Input | PinDir::Output => return None,
                PinDir::Inout => return None,
            }
        }
        Some((input?, output?))
    }

    fn buffer_arc(&self, inst: usize, corner: usize) -> Option<&'a Arc> {
        let m = self.masters[inst]?;
        self.arcs(m, corner)
            .iter()
            .find(|a| a.kind == ArcKind::Combinational)
    }

    // Removes a chain of buffers, each driving the next through its output
    // net; every net of the chain merges into the first buffer's input net.
    pub fn removal(&self, chain: &[usize]) -> Option<Effect> {
        let mut ins = Vec::new();
        let mut outs = Vec::new();
        for &b in chain {
            let (a, y) = self.buffer_pins(b)?;
            ins.push(a);
            outs.push(y);
        }
        let mut nets = vec![self.design.pin_net[ins[0]]];
        for (k, &y) in outs.iter().enumerate() {
            if k > 0 && self.design.pin_net[ins[k]] != nets[k] {
                return None;
            }
            nets.push(self.design.pin_net[y]);
        }
        let driver = self.graph.driver[nets[0]]?;
        self.design.pins[driver].inst?;

        let mut effect = Effect {
            nets: nets.clone(),
            insts: chain.to_vec(),
            ..Default::default()
        };
        for &b in chain {
            let m = self.masters[b]?;
            effect.area -= self.lib.masters[m].area;
            effect.leakage -= self.leakage(m);
        }
        let mut merged_rc: [Rc; 2] = Default::default();
        let mut before: Vec<[Rc; 2]> = vec![Default::default(); nets.len()];

        for corner in [SLOW, FAST] {
            let data = self.corners[corner];
            let names = &self.graph.names;
            let rcs: Vec<Rc> = nets.iter().map(|&n| self.rc(corner, n)).collect();
            for (k, rc) in rcs.iter().enumerate() {
                before[k][corner] = rc.clone();
            }

            // old wire delays and buffer delays along the chain
            let mut old_elmore = Vec::new();
            for (k, rc) in rcs.iter().enumerate() {
                let root = if k == 0 { driver } else { outs[k - 1] };
                old_elmore.push(self.elmore(corner, rc, &names[root])?);
            }
            let mut offset_late = vec![0.0; nets.len()];
            let mut offset_early = vec![0.0; nets.len()];
            for (k, &b) in chain.iter().enumerate() {
                let arc = self.buffer_arc(b, corner)?;
                let value = eval_arc(arc, data.slew[ins[k]], data.load[outs[k]])?;
                let wire = old_elmore[k]
                    .delay
                    .get(&names[ins[k]])
                    .copied()
                    .unwrap_or(0.0);
                offset_late[k + 1] = offset_late[k] + wire + value.late;
                offset_early[k + 1] = offset_early[k] + wire + value.early;
            }

            // spliced tree
            let mut merged = rcs[0].clone();
            for k in 0..chain.len() {
                merged = merged.splice(&names[ins[k]], &rcs[k + 1], &names[outs[k]])?;
            }
            let new_elmore = self.elmore(corner, &merged, &names[driver])?;

            let mut acc = Acc::default();
            let (_, new_slew) = self
                .driver_effect(&mut acc, corner, driver, new_elmore.total_cap)
                .unwrap_or((0.0, data.slew[driver]));
            effect.electric[corner].push(Electric {
                pin: driver,
                check: Check::Cap,
                value: new_elmore.total_cap,
                limit: None,
                joined: false,
            });
            effect.electric[corner].push(Electric {
                pin: driver,
                check: Check::Slew,
                value: new_slew,
                limit: None,
                joined: true,
            });
            effect.electric[corner].push(Electric {
                pin: driver,
                check: Check::Fanout,
                value: (merged.pins.len().saturating_sub(1)) as f64,
                limit: None,
                joined: false,
            });

            // every surviving load of the chain
            for (k, &net) in nets.iter().enumerate() {
                let old_root_slew = if k == 0 {
                    data.slew[driver]
                } else {
                    data.slew[outs[k - 1]]
                };
                for &sink in &self.graph.sinks[net] {
                    if k < chain.len() && sink == ins[k] {
                        continue;
                    }
                    let name = &names[sink];
                    let old_wire = old_elmore[k].delay.get(name).copied().unwrap_or(0.0);
                    let new_wire = new_elmore.delay.get(name).copied().unwrap_or(0.0);
                    acc.add(
                        sink,
                        new_wire - old_wire - offset_late[k],
                        new_wire - old_wire - offset_early[k],
                    );

                    let old_slew = old_root_slew.hypot(LN9 * old_wire);
                    let predicted = new_slew.hypot(LN9 * new_wire);
                    let change = predicted - old_slew;
                    self.slew_effect(&mut acc, corner, sink, change, None);
                    effect.electric[corner].push(Electric {
                        pin: sink,
                        check: Check::Slew,
                        value: data.slew[sink] + change,
                        limit: None,
                        joined: true,
                    });
                }
            }

            effect.deltas[corner] = acc.into_deltas();
            merged_rc[corner] = merged;
        }
        effect
            .annotate
            .push((self.design.nets[nets[0]].name.clone(), merged_rc));
        for (k, rcs) in before.into_iter().enumerate() {
            effect
                .restore
                .push((self.design.nets[nets[k]].name.clone(), rcs));
        }
        Some(effect)
    }

    // ------------------------------------------------------------------------
    // Delay buffer insertion
    // ------------------------------------------------------------------------

    // A new buffer of master in front of one load pin, placed at the load.
    pub fn insertion(
        &self,
        master: usize,
        load: usize,
        new_inst: &str,
        new_net: &str,
    ) -> Option<Effect> {
        let net = self.design.pin_net[load];
        let driver = self.graph.driver[net]?;
        let (input, output) = buffer_pin_names(self.lib, master)?;
        let input_name = format!("{}/{}", new_inst, input);
        let output_name = format!("{}/{}", new_inst, output);
        let load_name = self.graph.names[load].clone();

        let mut effect = Effect {
            nets: vec![net],
            area: self.lib.masters[master].area,
            leakage: self.leakage(master),
            ..Default::default()
        };
        let mut rcs: [Rc; 2] = Default::default();
        let mut fresh: [Rc; 2] = Default::default();
        let mut effect_restore: [Rc; 2] = Default::default();
        for corner in [SLOW, FAST] {
            let data = self.corners[corner];
            let mut acc = Acc::default();
            let buffer_in = self
                .lib_pin(master, corner, &input)
                .map(|p| p.cap)
                .unwrap_or(0.0);
            let change = buffer_in - self.pin_cap(corner, load, None);
            self.driver_effect(&mut acc, corner, driver, data.load[driver] + change);

            // short new net from the buffer to its one load
            let wire = 0.2;
            let new_load = self.pin_cap(corner, load, None) + wire;
            let arc = self.lib.masters[master]
                .views
                .get(&CORNERS[corner])?
                .arcs
                .iter()
                .find(|a| a.kind == ArcKind::Combinational)?;
            let value = eval_arc(arc, data.slew[load], new_load)?;
            acc.add(load, value.late, value.early);
            self.slew_effect(
                &mut acc,
                corner,
                load,
                value.slew_late - data.slew[load],
                None,
            );
            effect.electric[corner].push(Electric {
                pin: load,
                check: Check::Slew,
                value: value.slew_late,
                limit: None,
                joined: false,
            });
            effect.deltas[corner] = acc.into_deltas();

            let mut old = self.rc(corner, net);
            effect_restore[corner] = old.clone();
            old.rename_pin(&load_name, &input_name);
            rcs[corner] = old;
            fresh[corner] = Rc::lumped(&[output_name.clone(), load_name.clone()], wire);
        }
        effect
            .annotate
            .push((self.design.nets[net].name.clone(), rcs));
        effect.annotate.push((new_net.to_string(), fresh));
        effect
            .restore
            .push((self.design.nets[net].name.clone(), effect_restore));
        Some(effect)
    }
}

// ============================================================================
// Synthetic library and designs for unit tests
// ============================================================================

#[cfg(test)]
pub mod testlib {
    use std::collections::HashMap;

    use super::{CornerData, Estimator, RouteModel};
    use crate::graph::Graph;
    use crate::model::*;

    // delay = intrinsic + slope * slew + resistance * load, exact under
    // bilinear interpolation
    fn linear(intrinsic: f64, slope: f64, resistance: f64) -> Table {
        let index1 = vec![5.0, 40.0, 160.0];
        let index2 = vec![1.0, 10.0, 50.0];
        let mut values = Vec::new();
        for s in &index1 {
            for l in &index2 {
                values.push(intrinsic + slope * s + resistance * l);
            }
        }
        Table {
            index1,
            index2,
            values,
        }
    }

    fn arc(from: &str, to: &str, kind: ArcKind, d0: f64, r: f64) -> Arc {
        Arc {
            from: from.into(),
            to: to.into(),
            kind,
            sense: Sense::Positive,
            rise_delay: linear(d0, 0.1, r),
            fall_delay: linear(d0 * 0.9, 0.1, r * 0.9),
            rise_slew: linear(4.0, 0.05, 2.0 * r),
            fall_slew: linear(4.0, 0.05, 1.8 * r),
        }
    }

    fn constraint(from: &str, to: &str, kind: ArcKind, value: f64) -> Arc {
        let flat = |v: f64| Table {
            index1: vec![5.0, 160.0],
            index2: vec![5.0, 160.0],
            values: vec![v; 4],
        };
        Arc {
            from: from.into(),
            to: to.into(),
            kind,
            sense: Sense::NonUnate,
            rise_delay: flat(value),
            fall_delay: flat(value),
            rise_slew: Table::default(),
            fall_slew: Table::default(),
        }
    }

    fn pin(name: &str, dir: PinDir, cap: f64, clock: bool) -> LibPin {
        LibPin {
            name: name.into(),
            dir,
            cap,
            max_cap: if dir == PinDir::Output {
                Some(60.0)
            } else {
                None
            },
            max_slew: Some(320.0),
            function: None,
            is_clock: clock,
        }
    }

    struct Spec {
        family: &'static str,
        kind: CellKind,
        drive: f64,
        vt: Vt,
        area: f64,
        leakage: f64,
        d0: f64,
        r: f64,
        cap: f64,
    }

    fn vt_factor(vt: Vt) -> f64 {
        match vt {
            Vt::Slvt => 1.0,
            Vt::Lvt => 1.3,
            Vt::Rvt => 1.7,
        }
    }

    pub fn name(family: &str, drive: &str, vt: Vt) -> String {
        format!("{}x{}_{}", family, drive, vt.tag())
    }

    // Leakage of the buffers follows the design review's figures: BUFx4_SL
    // saves 21.5 nW as BUFx4_L and 10.2 nW as BUFx2_SL.
    pub fn library() -> Library {
        let mut specs = Vec::new();
        for vt in [Vt::Slvt, Vt::Lvt, Vt::Rvt] {
            let f = vt_factor(vt);
            let leak = |sl: f64, l: f64, r: f64| match vt {
                Vt::Slvt => sl,
                Vt::Lvt => l,
                Vt::Rvt => r,
            };
            specs.push((
                "BUF",
                "2",
                Spec {
                    family: "BUF",
                    kind: CellKind::Buffer,
                    drive: 2.0,
                    vt,
                    area: 0.087,
                    leakage: leak(13.63, 1.36, 0.14),
                    d0: 21.0 * f,
                    r: 2.0 * f,
                    cap: 0.5,
                },
            ));
            specs.push((
                "BUF",
                "4",
                Spec {
                    family: "BUF",
                    kind: CellKind::Buffer,
                    drive: 4.0,
                    vt,
                    area: 0.102,
                    leakage: leak(23.83, 2.33, 0.24),
                    d0: 20.0 * f,
                    r: 1.0 * f,
                    cap: 0.9,
                },
            ));
            specs.push((
                "INV",
                "2",
                Spec {
                    family: "INV",
                    kind: CellKind::Inverter,
                    drive: 2.0,
                    vt,
                    area: 0.058,
                    leakage: leak(10.13, 0.97, 0.10),
                    d0: 8.0 * f,
                    r: 1.5 * f,
                    cap: 0.7,
                },
            ));
            specs.push((
                "HB",
                "1p",
                Spec {
                    family: "HB",
                    kind: CellKind::Buffer,
                    drive: 1.0,
                    vt,
                    area: 0.087,
                    leakage: leak(5.0, 0.5, 0.05),
                    d0: 45.0 * f,
                    r: 3.0 * f,
                    cap: 0.4,
                },
            ));
            specs.push((
                "DFF",
                "1",
                Spec {
                    family: "DFF",
                    kind: CellKind::Register,
                    drive: 1.0,
                    vt,
                    area: 0.29,
                    leakage: leak(40.0, 4.0, 0.4),
                    d0: 45.0 * f,
                    r: 2.0 * f,
                    cap: 0.6,
                },
            ));
        }

        let mut lib = Library::default();
        for (family, drive, spec) in specs {
            let mut views = HashMap::new();
            for (corner, scale) in [
                (Corner::Slow, 1.0),
                (Corner::Fast, 0.5),
                (Corner::Typical, 0.7),
            ] {
                let (pins, arcs) = match spec.kind {
                    CellKind::Register => (
                        vec![
                            pin("CLK", PinDir::Input, spec.cap, true),
                            pin("D", PinDir::Input, spec.cap, false),
                            pin("QN", PinDir::Output, 0.0, false),
                        ],
                        vec![
                            arc(
                                "CLK",
                                "QN",
                                ArcKind::ClockToOutput,
                                spec.d0 * scale,
                                spec.r * scale,
                            ),
                            constraint(
                                "CLK",
                                "D",
                                ArcKind::Setup,
                                12.0 * scale * vt_factor(spec.vt),
                            ),
                            constraint("CLK", "D", ArcKind::Hold, 4.0 * scale * vt_factor(spec.vt)),
                        ],
                    ),
                    _ => (
                        vec![
                            pin("A", PinDir::Input, spec.cap, false),
                            pin("Y", PinDir::Output, 0.0, false),
                        ],
                        vec![arc(
                            "A",
                            "Y",
                            ArcKind::Combinational,
                            spec.d0 * scale,
                            spec.r * scale,
                        )],
                    ),
                };
                views.insert(
                    corner,
                    MasterView {
                        pins,
                        arcs,
                        leakage: spec.leakage,
                    },
                );
            }
            let name = name(family, drive, spec.vt);
            lib.by_name.insert(name.clone(), lib.masters.len());
            lib.masters.push(Master {
                name,
                kind: spec.kind,
                vt: Some(spec.vt),
                family: spec.family.into(),
                drive: spec.drive,
                area: spec.area,
                views,
                dont_use: false,
            });
        }

        // siblings
        let n = lib.masters.len();
        for i in 0..n {
            let (mi_family, mi_drive, mi_vt) = (
                lib.masters[i].family.clone(),
                lib.masters[i].drive,
                lib.masters[i].vt,
            );
            let vt: Vec<usize> = (0..n)
                .filter(|&j| lib.masters[j].family == mi_family && lib.masters[j].drive == mi_drive)
                .collect();
            let size: Vec<usize> = (0..n)
                .filter(|&j| lib.masters[j].family == mi_family && lib.masters[j].vt == mi_vt)
                .collect();
            lib.vt_siblings.insert(i, vt);
            lib.size_siblings.insert(i, size);
        }
        lib
    }

    fn is_output(pin: &str) -> bool {
        matches!(pin, "Y" | "QN" | "Q")
    }

    pub struct Builder {
        pub design: Design,
    }

    impl Default for Builder {
        fn default() -> Builder {
            Builder::new()
        }
    }

    impl Builder {
        pub fn new() -> Builder {
            let design = Design {
                top: "top".into(),
                dbu: 1000,
                row_height: 270,
                site_width: 54,
                ..Default::default()
            };
            Builder { design }
        }

        pub fn inst(&mut self, name: &str, master: &str, x: i64) -> &mut Self {
            let d = &mut self.design;
            d.inst_by_name.insert(name.into(), d.instances.len());
            d.instances.push(Instance {
                name: name.into(),
                master: master.into(),
                x,
                y: 0,
                orient: "R0".into(),
                status: "PLACED".into(),
                dont_touch: false,
                class: InstClass::Core,
                width: 540,
                height: 270,
            });
            d.inst_pins.push(Vec::new());
            self
        }

        fn net_index(&mut self, net: &str) -> usize {
            let d = &mut self.design;
            if let Some(&n) = d.net_by_name.get(net) {
                return n;
            }
            d.net_by_name.insert(net.into(), d.nets.len());
            d.nets.push(Net {
                name: net.into(),
                sigtype: "SIGNAL".into(),
                dont_touch: false,
                special: false,
                wire_dbu: 5000,
                vias: 2,
                has_port: false,
                pins: Vec::new(),
            });
            d.nets.len() - 1
        }

        // pins: "inst/pin", or a bare port name with its direction as
        // ">name" (input port) or "<name" (output port)
        pub fn net(&mut self, net: &str, pins: &[&str]) -> &mut Self {
            let n = self.net_index(net);
            for p in pins {
                let (inst, pin, dir) = if let Some(port) = p.strip_prefix('>') {
                    self.design.nets[n].has_port = true;
                    (None, port.to_string(), PinDir::Input)
                } else if let Some(port) = p.strip_prefix('<') {
                    self.design.nets[n].has_port = true;
                    (None, port.to_string(), PinDir::Output)
                } else {
                    let (i, pin) = p.split_once('/').unwrap();
                    let dir = if is_output(pin) {
                        PinDir::Output
                    } else {
                        PinDir::Input
                    };
                    (Some(self.design.inst_by_name[i]), pin.to_string(), dir)
                };
                let d = &mut self.design;
                let index = d.pins.len();
                d.pin_by_name
                    .insert(p.trim_start_matches(['<', '>']).to_string(), index);
                d.pins.push(PinRef {
                    inst,
                    pin,
                    dir,
                    clock: false,
                });
                d.pin_net.push(n);
                d.nets[n].pins.push(index);
                if let Some(i) = inst {
                    d.inst_pins[i].push(index);
                }
            }
            self
        }

        pub fn build(&mut self) -> Design {
            std::mem::take(&mut self.design)
        }
    }

    // r0 -> u0 -> u1 -> ... -> r1, nets n0 .. nK, clocked by port clk
    pub fn chain(masters: &[&str]) -> Design {
        let mut b = Builder::new();
        b.inst("r0", "DFFx1_SL", 0);
        for (k, m) in masters.iter().enumerate() {
            b.inst(&format!("u{}", k), m, 1000 * (k as i64 + 1));
        }
        b.inst("r1", "DFFx1_SL", 1000 * (masters.len() as i64 + 1));
        b.net("clk", &[">clk", "r0/CLK", "r1/CLK"]);
        for k in 0..=masters.len() {
            let from = if k == 0 {
                "r0/QN".to_string()
            } else {
                format!("u{}/Y", k - 1)
            };
            let to = if k == masters.len() {
                "r1/D".to_string()
            } else {
                format!("u{}/A", k)
            };
            b.net(&format!("n{}", k), &[&from, &to]);
        }
        let mut d = b.build();
        for &p in &d.nets[d.net_by_name["clk"]].pins.clone() {
            d.pins[p].clock = true;
        }
        d
    }

    // moves an existing instance pin onto another net
    pub fn connect(design: &mut Design, inst: &str, pin: &str, net: &str) {
        let i = design.inst_by_name[inst];
        let p = *design.inst_pins[i]
            .iter()
            .find(|&&p| design.pins[p].pin == pin)
            .unwrap();
        let old = design.pin_net[p];
        design.nets[old].pins.retain(|&q| q != p);
        let n = design.net_by_name[net];
        design.nets[n].pins.push(p);
        design.pin_net[p] = n;
    }

    // a timing view in which every pin carries the given slew, every output
    // the given load and every pin the same slack
    pub fn flat_timing(
        design: &Design,
        slew: f64,
        load: f64,
        setup: f64,
        hold: f64,
    ) -> SceneTiming {
        let mut timing = SceneTiming::default();
        for p in 0..design.pins.len() {
            let name = crate::graph::pin_name(design, p);
            let output = design.pins[p].dir == PinDir::Output
                || (design.pins[p].inst.is_none() && design.pins[p].dir == PinDir::Input);
            timing.pins.insert(
                name,
                PinTiming {
                    setup_slack: Some(setup),
                    hold_slack: Some(hold),
                    arrival_max: Some(0.0),
                    arrival_min: Some(0.0),
                    slew: Some(slew),
                    cap: if output { Some(load) } else { None },
                    max_slew: Some(320.0),
                    max_cap: if output { Some(60.0) } else { None },
                    fanout: Some(1),
                    max_fanout: None,
                },
            );
        }
        timing
    }

    // Corner data and parasitics for an estimator, from the timing of one
    // slow and one fast scene.
    pub struct Views {
        pub slow: CornerData,
        pub fast: CornerData,
        pub routes: RouteModel,
    }

    impl Views {
        pub fn new(graph: &Graph, slow: &SceneTiming, fast: &SceneTiming) -> Views {
            Views {
                slow: CornerData::from_timing(graph, Corner::Slow, &[slow]),
                fast: CornerData::from_timing(graph, Corner::Fast, &[fast]),
                routes: RouteModel::default(),
            }
        }

        pub fn estimator<'a>(
            &'a self,
            lib: &'a Library,
            design: &'a Design,
            graph: &'a Graph,
        ) -> Estimator<'a> {
            Estimator::new(
                lib,
                design,
                graph,
                [&self.slow, &self.fast],
                [&self.routes, &self.routes],
            )
        }
    }
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn lookup_interpolates_and_extrapolates() {
        let table = Table {
            index1: vec![10.0, 20.0],
            index2: vec![1.0, 3.0],
            values: vec![1.0, 3.0, 2.0, 4.0],
        };
        assert!((lookup(&table, 15.0, 2.0).unwrap() - 2.5).abs() < 1e-12);
        assert!((lookup(&table, 10.0, 1.0).unwrap() - 1.0).abs() < 1e-12);
        // beyond both ends
        assert!((lookup(&table, 30.0, 5.0).unwrap() - 7.0).abs() < 1e-12);
        assert!((lookup(&table, 0.0, 1.0).unwrap() - 0.0).abs() < 1e-12);

        let scalar = Table {
            index1: vec![],
            index2: vec![],
            values: vec![7.0],
        };
        assert_eq!(lookup(&scalar, 3.0, 4.0), Some(7.0));
        let row = Table {
            index1: vec![1.0, 2.0],
            index2: vec![],
            values: vec![1.0, 5.0],
        };
        assert_eq!(lookup(&row, 1.5, 99.0), Some(3.0));
        assert_eq!(lookup(&Table::default(), 1.0, 1.0), None);
    }

    #[test]
    fn elmore_on_a_line_and_a_splice() {
        // driver d - 1k - a (2 fF) - 1k - b (3 fF)
        let rc = Rc {
            cap: vec![0.0, 2.0, 3.0],
            res: vec![(0, 1, 1.0), (1, 2, 1.0)],
            pins: vec![("d/Y".into(), 0), ("a/A".into(), 1), ("b/A".into(), 2)],
        };
        let e = rc.elmore("d/Y", &|_| 0.0).unwrap();
        assert!((e.delay["a/A"] - 5.0).abs() < 1e-12);
        assert!((e.delay["b/A"] - 8.0).abs() < 1e-12);
        assert!((e.resistance["b/A"] - 2.0).abs() < 1e-12);
        assert!((e.total_cap - 5.0).abs() < 1e-12);

        // b is a buffer whose output drives 2k to c (1 fF)
        let child = Rc {
            cap: vec![0.0, 1.0],
            res: vec![(0, 1, 2.0)],
            pins: vec![("b/Y".into(), 0), ("c/A".into(), 1)],
        };
        let merged = rc.splice("b/A", &child, "b/Y").unwrap();
        assert!(!merged.has_pin("b/A") && !merged.has_pin("b/Y"));
        let e = merged.elmore("d/Y", &|_| 0.0).unwrap();
        // d->a carries 6 fF, a->b carries 4 fF, then 2k into 1 fF
        assert!((e.delay["c/A"] - (6.0 + 4.0 + 2.0)).abs() < 1e-12);
        assert!((e.delay["a/A"] - 6.0).abs() < 1e-12);
    }

    #[test]
    fn partial_spef_round_trip() {
        let rc = Rc {
            cap: vec![0.1, 0.2],
            res: vec![(0, 1, 0.5)],
            pins: vec![("u[1]/Y".into(), 0), ("r1/D".into(), 1), ("out".into(), 1)],
        };
        let dir = |p: &str| {
            if p.ends_with("/Y") {
                PinDir::Output
            } else {
                PinDir::Input
            }
        };
        let net = to_spef("n[3]", &rc, &dir);
        let text = crate::spef::format("top", &[&net]);
        assert!(text.contains("*D_NET n\\[3\\] 0.3"), "{}", text);
        assert!(text.contains("*I u\\[1\\]:Y O"));
        assert!(text.contains("*P out I"));

        let parsed = crate::spef::parse(&text, std::path::Path::new("partial.spef")).unwrap();
        let back = from_spef(&parsed.nets[0], &|p| Some(spef_unescape(p)));
        let e0 = rc.elmore("u[1]/Y", &|_| 1.0).unwrap();
        let e1 = back.elmore("u[1]/Y", &|_| 1.0).unwrap();
        assert!((e0.total_cap - e1.total_cap).abs() < 1e-9);
        assert!((e0.delay["r1/D"] - e1.delay["r1/D"]).abs() < 1e-3);
        assert!((e0.delay["out"] - e1.delay["out"]).abs() < 1e-3);
    }

    fn setup(masters: &[&str]) -> (crate::model::Library, crate::model::Design) {
        (testlib::library(), testlib::chain(masters))
    }

    #[test]
    fn swap_slows_own_arc() {
        let (lib, design) = setup(&["BUFx2_SL", "BUFx4_SL", "INVx2_SL"]);
        let graph = Graph::build(&design, &lib);
        let timing = testlib::flat_timing(&design, 20.0, 8.0, 50.0, 10.0);
        let views = testlib::Views::new(&graph, &timing, &timing);
        let est = views.estimator(&lib, &design, &graph);

        let u1 = design.inst_by_name["u1"];
        let to_l = lib.by_name["BUFx4_L"];
        let effect = est.master_change(u1, to_l).unwrap();
        // BUFx4: d0 20 -> 26, r 1.0 -> 1.3 at 8 fF
        let y = graph.pin("u1/Y").unwrap();
        let own = effect.deltas[SLOW].iter().find(|d| d.pin == y).unwrap();
        assert!((own.late - (6.0 + 0.3 * 8.0)).abs() < 1e-9, "{}", own.late);
        assert!((effect.leakage + 21.5).abs() < 1e-9);

        // a downsize lightens the driver u0 as well
        let to_x2 = lib.by_name["BUFx2_SL"];
        let effect = est.master_change(u1, to_x2).unwrap();
        let u0y = graph.pin("u0/Y").unwrap();
        let driver = effect.deltas[SLOW].iter().find(|d| d.pin == u0y).unwrap();
        assert!((driver.late - 2.0 * (0.5 - 0.9)).abs() < 1e-9);
        assert!(!effect.electric[SLOW]
            .iter()
            .any(|e| e.pin == y && e.check == Check::Cap && e.limit.is_some()));
    }

    #[test]
    fn register_swap_moves_setup_time() {
        let (lib, design) = setup(&["BUFx2_SL"]);
        let graph = Graph::build(&design, &lib);
        let timing = testlib::flat_timing(&design, 20.0, 4.0, 50.0, 10.0);
        let views = testlib::Views::new(&graph, &timing, &timing);
        let est = views.estimator(&lib, &design, &graph);
        let r1 = design.inst_by_name["r1"];
        let effect = est.master_change(r1, lib.by_name["DFFx1_R"]).unwrap();
        let d = graph.pin("r1/D").unwrap();
        let at_d = effect.deltas[SLOW].iter().find(|x| x.pin == d).unwrap();
        assert!((at_d.late - 12.0 * 0.7).abs() < 1e-9);
        assert!((at_d.early + 4.0 * 0.7).abs() < 1e-9);
    }

    #[test]
    fn removal_saves_buffer_delay() {
        let (lib, design) = setup(&["BUFx2_SL", "BUFx4_SL", "INVx2_SL"]);
        let graph = Graph::build(&design, &lib);
        let timing = testlib::flat_timing(&design, 20.0, 8.0, 50.0, 10.0);
        let mut views = testlib::Views::new(&graph, &timing, &timing);
        // n1: u0/Y - 1k - u1/A ; n2: u1/Y - 2k - u2/A
        views.routes.nets.insert(
            "n1".into(),
            Rc {
                cap: vec![0.5, 0.5],
                res: vec![(0, 1, 1.0)],
                pins: vec![("u0/Y".into(), 0), ("u1/A".into(), 1)],
            },
        );
        views.routes.nets.insert(
            "n2".into(),
            Rc {
                cap: vec![0.5, 1.0],
                res: vec![(0, 1, 2.0)],
                pins: vec![("u1/Y".into(), 0), ("u2/A".into(), 1)],
            },
        );
        let est = views.estimator(&lib, &design, &graph);
        let u1 = design.inst_by_name["u1"];
        let effect = est.removal(&[u1]).unwrap();
        let u2a = graph.pin("u2/A").unwrap();
        let at_sink = effect.deltas[SLOW].iter().find(|d| d.pin == u2a).unwrap();
        // the buffer's 28 ps leaves; the merged wire is a little slower
        assert!(at_sink.late < -20.0, "{:?}", at_sink);
        assert_eq!(effect.annotate.len(), 1);
        let (net, rcs) = &effect.annotate[0];
        assert_eq!(net, "n1");
        assert!(rcs[SLOW].has_pin("u2/A") && !rcs[SLOW].has_pin("u1/A"));
        assert!((effect.leakage + 23.83).abs() < 1e-9);
        assert!(effect.electric[SLOW]
            .iter()
            .any(|e| e.check == Check::Fanout && e.value == 1.0));
    }

    #[test]
    fn chain_removal_merges_all_nets() {
        let (lib, design) = setup(&["BUFx2_SL", "BUFx4_SL", "BUFx2_SL", "INVx2_SL"]);
        let graph = Graph::build(&design, &lib);
        let timing = testlib::flat_timing(&design, 20.0, 4.0, 50.0, 10.0);
        let views = testlib::Views::new(&graph, &timing, &timing);
        let est = views.estimator(&lib, &design, &graph);
        let chain = [design.inst_by_name["u1"], design.inst_by_name["u2"]];
        let effect = est.removal(&chain).unwrap();
        assert_eq!(effect.nets.len(), 3);
        let u3a = graph.pin("u3/A").unwrap();
        let at = effect.deltas[FAST].iter().find(|d| d.pin == u3a).unwrap();
        assert!(at.early < 0.0);
        // reversed order is not a chain
        assert!(est.removal(&[chain[1], chain[0]]).is_none());
    }
}
