// ----------------------------------------------------------------------------
// graph.rs : pin timing graph from netlist and Liberty arcs
// ----------------------------------------------------------------------------

use std::collections::{HashMap, VecDeque};

use crate::design::{NO_NET, REMOVED};
use crate::model::{ArcKind, CellKind, Corner, Design, Library, MasterView, PinDir};

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum EdgeKind {
    Net,
    Cell,
    Launch,
}

#[derive(Clone, Copy, Debug)]
pub struct Edge {
    pub from: usize,
    pub to: usize,
    pub kind: EdgeKind,
}

// Nodes are the design's pins (Design::pins), ports included.
#[derive(Clone, Debug, Default)]
pub struct Graph {
    pub edges: Vec<Edge>,
    pub fanout: Vec<Vec<usize>>,
    pub fanin: Vec<Vec<usize>>,
    pub order: Vec<usize>,
    pub rank: Vec<usize>,
    pub start: Vec<bool>,
    pub end: Vec<bool>,
    pub broken: Vec<bool>,
    pub master: Vec<Option<usize>>,
    pub driver: Vec<Option<usize>>,
    pub sinks: Vec<Vec<usize>>,
    pub names: Vec<String>,
    pub by_name: HashMap<String, usize>,
}

pub fn pin_name(design: &Design, pin: usize) -> String {
    let p = &design.pins[pin];
    match p.inst {
        Some(i) => format!("{}/{}", design.instances[i].name, p.pin),
        None => p.pin.clone(),
    }
}

// Arcs are the same at every corner, so any view will do.
pub fn timing_view(lib: &Library, master: usize) -> Option<&MasterView> {
    let views = &lib.masters[master].views;
    views
        .get(&Corner::Slow)
        .or_else(|| views.get(&Corner::Fast))
        .or_else(|| views.get(&Corner::Typical))
}

// Input and output pin of a one-input, one-output master such as a buffer.
pub fn buffer_pin_names(lib: &Library, master: usize) -> Option<(String, String)> {
    let view = timing_view(lib, master)?;
    let first = |dir: PinDir| {
        view.pins
            .iter()
            .find(|pin| pin.dir == dir)
            .map(|pin| pin.name.clone())
    };
    Some((first(PinDir::Input)?, first(PinDir::Output)?))
}

pub fn is_power_net(sigtype: &str) -> bool {
    matches!(sigtype, "POWER" | "GROUND")
}

pub fn is_live(design: &Design, inst: usize) -> bool {
    design.instances[inst].status != REMOVED
}

// pins of an instance on a signal net, supply and dangling pins left out
pub fn signal_pins(design: &Design, inst: usize) -> impl Iterator<Item = usize> + '_ {
    design.inst_pins[inst].iter().copied().filter(move |&p| {
        let net = design.pin_net[p];
        net != NO_NET && !is_power_net(&design.nets[net].sigtype)
    })
}

impl Graph {
    pub fn build(design: &Design, lib: &Library) -> Graph {
        let pin_count = design.pins.len();
        let mut graph = Graph {
            fanout: vec![Vec::new(); pin_count],
            fanin: vec![Vec::new(); pin_count],
            start: vec![false; pin_count],
            end: vec![false; pin_count],
            driver: vec![None; design.nets.len()],
            sinks: vec![Vec::new(); design.nets.len()],
            ..Default::default()
        };

        // names and masters
        graph.names = (0..pin_count).map(|p| pin_name(design, p)).collect();
        graph.by_name = graph
            .names
            .iter()
            .enumerate()
            .filter(|&(p, _)| design.pins[p].inst.is_none_or(|i| is_live(design, i)))
            .map(|(p, n)| (n.clone(), p))
            .collect();
        graph.master = (0..design.instances.len())
            .map(|i| {
                if is_live(design, i) {
                    lib.by_name.get(&design.instances[i].master).copied()
                } else {
                    None
                }
            })
            .collect();

        // net edges
        for (n, net) in design.nets.iter().enumerate() {
            if is_power_net(&net.sigtype) || net.sigtype == REMOVED {
                continue;
            }
            let mut driver = None;
            let mut sinks = Vec::new();
            for &p in &net.pins {
                let pin = &design.pins[p];
                let drives = match (pin.inst, pin.dir) {
                    (Some(_), PinDir::Output) => true,
                    (None, PinDir::Input) => true,
                    (_, PinDir::Inout) => driver.is_none() && pin.inst.is_none(),
                    _ => false,
                };
                if drives && driver.is_none() {
                    driver = Some(p);
                } else {
                    sinks.push(p);
                }
            }
            if let Some(d) = driver {
                for &s in &sinks {
                    graph.add_edge(d, s, EdgeKind::Net);
                }
            }
            graph.driver[n] = driver;
            graph.sinks[n] = sinks;
        }

        // cell arcs
        for (i, _) in design.instances.iter().enumerate() {
            let Some(m) = graph.master[i] else { continue };
            let Some(view) = timing_view(lib, m) else {
                continue;
            };
            let pins: HashMap<&str, usize> = signal_pins(design, i)
                .map(|p| (design.pins[p].pin.as_str(), p))
                .collect();
            let kind = lib.masters[m].kind;
            for arc in &view.arcs {
                let (Some(&from), Some(&to)) =
                    (pins.get(arc.from.as_str()), pins.get(arc.to.as_str()))
                else {
                    continue;
                };
                match arc.kind {
                    ArcKind::Combinational => graph.add_edge(from, to, EdgeKind::Cell),
                    ArcKind::ClockToOutput => {
                        graph.add_edge(from, to, EdgeKind::Launch);
                        graph.start[to] = true;
                    }
                    ArcKind::Setup | ArcKind::Hold => {
                        let clock_from = view
                            .pins
                            .iter()
                            .any(|lp| lp.name == arc.from && lp.is_clock);
                        graph.end[if clock_from { to } else { from }] = true;
                    }
                    ArcKind::Other => {}
                }
            }
            // macro inputs without constraint arcs are still endpoints
            if kind == CellKind::Macro {
                for p in signal_pins(design, i) {
                    if design.pins[p].dir == PinDir::Input && graph.fanout[p].is_empty() {
                        graph.end[p] = true;
                    }
                }
            }
        }

        // ports and dangling pins
        for p in 0..pin_count {
            let pin = &design.pins[p];
            if pin.inst.is_none() && pin.dir == PinDir::Output {
                graph.end[p] = true;
            }
            if graph.fanin[p].is_empty() {
                graph.start[p] = true;
            }
        }

        graph.sort();
        graph
    }

    fn add_edge(&mut self, from: usize, to: usize, kind: EdgeKind) {
        let e = self.edges.len();
        self.edges.push(Edge { from, to, kind });
        self.fanout[from].push(e);
        self.fanin[to].push(e);
    }

    // Depth-first order; an edge back into the open path closes a loop and
    // is marked broken, so every later walk sees an acyclic graph.
    fn sort(&mut self) {
        let n = self.fanout.len();
        self.broken = vec![false; self.edges.len()];
        let mut state = vec![0u8; n];
        let mut post = Vec::with_capacity(n);
        let mut stack: Vec<(usize, usize)> = Vec::new();
        for root in 0..n {
            if state[root] != 0 {
                continue;
            }
            state[root] = 1;
            stack.push((root, 0));
            while let Some(top) = stack.last_mut() {
                let (v, k) = *top;
                if k < self.fanout[v].len() {
                    top.1 += 1;
                    let e = self.fanout[v][k];
                    let w = self.edges[e].to;
                    match state[w] {
                        0 => {
                            state[w] = 1;
                            stack.push((w, 0));
                        }
                        1 => self.broken[e] = true,
                        _ => {}
                    }
                } else {
                    state[v] = 2;
                    post.push(v);
                    stack.pop();
                }
            }
        }
        post.reverse();
        self.rank = vec![0; n];
        for (r, &v) in post.iter().enumerate() {
            self.rank[v] = r;
        }
        self.order = post;
    }

    pub fn pin(&self, name: &str) -> Option<usize> {
        self.by_name.get(name).copied()
    }

    pub fn live_fanout(&self, pin: usize) -> impl Iterator<Item = &Edge> + '_ {
        self.fanout[pin]
            .iter()
            .filter(|&&e| !self.broken[e])
            .map(|&e| &self.edges[e])
    }

    pub fn live_fanin(&self, pin: usize) -> impl Iterator<Item = &Edge> + '_ {
        self.fanin[pin]
            .iter()
            .filter(|&&e| !self.broken[e])
            .map(|&e| &self.edges[e])
    }

    // Fan-in stops at launch points: the clock tree is not part of a data cone.
    pub fn fanin_cone(&self, roots: &[usize]) -> Vec<bool> {
        let mut seen = vec![false; self.fanin.len()];
        let mut queue: VecDeque<usize> = VecDeque::new();
        for &r in roots {
            if !seen[r] {
                seen[r] = true;
                queue.push_back(r);
            }
        }
        while let Some(v) = queue.pop_front() {
            for edge in self.live_fanin(v) {
                if edge.kind == EdgeKind::Launch || seen[edge.from] {
                    continue;
                }
                seen[edge.from] = true;
                queue.push_back(edge.from);
            }
        }
        seen
    }

    pub fn fanout_cone(&self, roots: &[usize]) -> Vec<bool> {
        let mut seen = vec![false; self.fanout.len()];
        let mut queue: VecDeque<usize> = VecDeque::new();
        for &r in roots {
            if !seen[r] {
                seen[r] = true;
                queue.push_back(r);
            }
        }
        while let Some(v) = queue.pop_front() {
            for edge in self.live_fanout(v) {
                if !seen[edge.to] {
                    seen[edge.to] = true;
                    queue.push_back(edge.to);
                }
            }
        }
        seen
    }

    // Fan-in restricted to pins whose slack lies within margin of the
    // endpoint's, which keeps the cone to the endpoint's worst paths.
    pub fn critical_cone(
        &self,
        endpoint: usize,
        slack: &dyn Fn(usize) -> Option<f64>,
        margin: f64,
    ) -> Vec<bool> {
        let limit = slack(endpoint).unwrap_or(f64::INFINITY) + margin;
        let mut seen = vec![false; self.fanin.len()];
        let mut queue = VecDeque::from([endpoint]);
        seen[endpoint] = true;
        while let Some(v) = queue.pop_front() {
            for edge in self.live_fanin(v) {
                if edge.kind == EdgeKind::Launch || seen[edge.from] {
                    continue;
                }
                if slack(edge.from).is_some_and(|s| s > limit) {
                    continue;
                }
                seen[edge.from] = true;
                queue.push_back(edge.from);
            }
        }
        seen
    }

    pub fn inst_pin(&self, design: &Design, inst: usize, name: &str) -> Option<usize> {
        signal_pins(design, inst).find(|&p| design.pins[p].pin == name)
    }
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::estimate::testlib;

    #[test]
    fn chain_order_and_cones() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_SL", "BUFx4_SL", "INVx2_SL"]);
        let graph = Graph::build(&design, &lib);

        let q = graph.pin("r0/QN").unwrap();
        let d = graph.pin("r1/D").unwrap();
        assert!(graph.start[q]);
        assert!(graph.end[d]);
        assert!(graph.rank[q] < graph.rank[d]);
        for edge in &graph.edges {
            assert!(graph.rank[edge.from] < graph.rank[edge.to]);
        }

        let cone = graph.fanin_cone(&[d]);
        assert!(cone[graph.pin("u1/A").unwrap()]);
        assert!(cone[q]);
        assert!(!cone[graph.pin("r0/CLK").unwrap()]);

        let out = graph.fanout_cone(&[graph.pin("u1/Y").unwrap()]);
        assert!(out[d]);
        assert!(!out[graph.pin("u0/A").unwrap()]);
    }

    #[test]
    fn loop_is_broken() {
        let lib = testlib::library();
        let mut design = testlib::chain(&["BUFx2_SL", "BUFx2_SL"]);
        // feed u1's output back into u0's input as well
        testlib::connect(&mut design, "u0", "A", "n2");
        let graph = Graph::build(&design, &lib);
        assert!(graph.broken.iter().any(|&b| b));
        for (e, edge) in graph.edges.iter().enumerate() {
            if !graph.broken[e] {
                assert!(graph.rank[edge.from] < graph.rank[edge.to]);
            }
        }
    }
}
