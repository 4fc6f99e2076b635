// ----------------------------------------------------------------------------
// buffers.rs : buffer, repeater chain and hold cell removal
// ----------------------------------------------------------------------------

use std::collections::HashSet;

use crate::batch::Tracker;
use crate::estimate::{Effect, Estimator};
use crate::graph::is_live;
use crate::model::{CellKind, Edit, EditLine};
use crate::options::score;
use crate::protect::{Guard, Protection, Role};

// Group numbers are shared by every pass that writes lines belonging
// together: a rebuilt buffer tree, or a removed repeater chain where trees
// are not rebuilt.
#[derive(Clone, Debug)]
pub struct Groups {
    next: u32,
}

impl Groups {
    pub fn after(used: u32) -> Groups {
        Groups { next: used + 1 }
    }

    pub fn take(&mut self) -> u32 {
        let g = self.next;
        self.next += 1;
        g
    }

    pub fn next(&self) -> u32 {
        self.next
    }

    // a number handed out elsewhere, such as by the tree programme
    pub fn claim(&mut self, used: u32) {
        self.next = self.next.max(used + 1);
    }
}

impl Default for Groups {
    fn default() -> Groups {
        Groups::after(0)
    }
}

#[derive(Clone, Debug)]
pub struct Removal {
    pub chain: Vec<usize>,
    pub hold: bool,
    pub saved: f64,
    pub delay: f64,
    pub score: f64,
    pub effect: Effect,
}

impl Removal {
    pub fn label(&self, est: &Estimator) -> String {
        self.chain
            .iter()
            .map(|&b| est.design.instances[b].name.as_str())
            .collect::<Vec<_>>()
            .join(",")
    }

    // Every line keeps the chain's first input net, which survives because
    // its driver does; a chain takes one group number.
    pub fn lines(&self, est: &Estimator, groups: &mut Groups) -> Vec<EditLine> {
        let group = if self.chain.len() > 1 {
            groups.take()
        } else {
            0
        };
        let design = est.design;
        let kept = design.nets[self.effect.nets[0]].name.clone();
        self.chain
            .iter()
            .enumerate()
            .map(|(k, &b)| EditLine {
                group,
                edit: Edit::RemoveBuffer {
                    inst: design.instances[b].name.clone(),
                    master: design.instances[b].master.clone(),
                    kept_net: kept.clone(),
                    removed_net: design.nets[self.effect.nets[k + 1]].name.clone(),
                },
            })
            .collect()
    }
}

fn removable(est: &Estimator, protection: &Protection, inst: usize) -> bool {
    if !is_live(est.design, inst) || protection.guard[inst] != Guard::Free {
        return false;
    }
    let Some(m) = est.masters[inst] else {
        return false;
    };
    if est.lib.masters[m].kind != CellKind::Buffer {
        return false;
    }
    let Some((a, y)) = est.buffer_pins(inst) else {
        return false;
    };
    let (input, output) = (est.design.pin_net[a], est.design.pin_net[y]);
    if !protection.net_free(input) || !protection.net_free(output) {
        return false;
    }
    if est.design.nets[input].has_port || est.design.nets[output].has_port {
        return false;
    }
    // the kept net needs a cell to drive it
    est.graph.driver[input].is_some_and(|d| est.design.pins[d].inst.is_some())
}

// Chains of repeaters, each link a net whose only load is the next one, and
// every removable buffer on its own. A chain comes first so that it is
// judged whole before its members are tried alone.
pub fn candidates(
    est: &Estimator,
    protection: &Protection,
    roles: &[Role],
) -> Vec<(Vec<usize>, bool)> {
    let ok: Vec<bool> = (0..est.design.instances.len())
        .map(|i| removable(est, protection, i))
        .collect();
    let repeater = |i: usize| ok[i] && roles.get(i) == Some(&Role::Repeater);
    let next_in_chain = |i: usize| -> Option<usize> {
        let (_, y) = est.buffer_pins(i)?;
        let sinks = &est.graph.sinks[est.design.pin_net[y]];
        match sinks.as_slice() {
            [only] => est.design.pins[*only].inst.filter(|&j| repeater(j)),
            _ => None,
        }
    };

    let mut followed: HashSet<usize> = HashSet::new();
    for i in 0..ok.len() {
        if repeater(i) {
            if let Some(j) = next_in_chain(i) {
                followed.insert(j);
            }
        }
    }

    let mut result = Vec::new();
    for i in 0..ok.len() {
        if !repeater(i) || followed.contains(&i) {
            continue;
        }
        let mut chain = vec![i];
        while let Some(j) = next_in_chain(*chain.last().unwrap()) {
            if chain.contains(&j) {
                break;
            }
            chain.push(j);
        }
        if chain.len() > 1 {
            result.push((chain, false));
        }
    }
    for (i, _) in ok.iter().enumerate().filter(|(_, &free)| free) {
        result.push((vec![i], roles.get(i) == Some(&Role::Hold)));
    }
    result
}

// A buffer is a hold cell when removing it alone would, on the estimate,
// take some endpoint below its hold spending floor in some scene; every
// other removable buffer is a repeater. Roles of other cells stay.
pub fn classify(
    est: &Estimator,
    tracker: &mut Tracker,
    protection: &Protection,
    roles: &mut [Role],
) {
    for (inst, role) in roles.iter_mut().enumerate() {
        if !removable(est, protection, inst) {
            continue;
        }
        let Some(mut effect) = est.removal(&[inst]) else {
            continue;
        };
        // only the hold side decides
        for d in effect.deltas.iter_mut().flatten() {
            d.late = 0.0;
        }
        effect.electric = Default::default();
        effect.area = 0.0;
        *role = match tracker.probe(&effect) {
            Err(refusal) if refusal.reason == "hold_floor" => Role::Hold,
            _ => Role::Repeater,
        };
    }
}

// Removals ranked like cell options, skipping those already declined by
// label.
pub fn removals(
    est: &Estimator,
    protection: &Protection,
    roles: &[Role],
    declined: &HashSet<String>,
) -> Vec<Removal> {
    let mut found = Vec::new();
    for (chain, hold) in candidates(est, protection, roles) {
        let Some(effect) = est.removal(&chain) else {
            continue;
        };
        let saved = -effect.leakage;
        let delay = est.path_added(&effect, crate::estimate::SLOW);
        let removal = Removal {
            chain,
            hold,
            saved,
            delay,
            score: score(saved, delay),
            effect,
        };
        if declined.contains(&removal.label(est)) {
            continue;
        }
        found.push(removal);
    }
    found.sort_by(|a, b| {
        b.chain
            .len()
            .cmp(&a.chain.len())
            .then(b.score.total_cmp(&a.score))
            .then(a.chain.cmp(&b.chain))
    });
    found
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::estimate::testlib::{self, Builder};
    use crate::estimate::{CornerData, RouteModel};
    use crate::graph::Graph;
    use crate::model::{Corner, Design, Library};
    use crate::protect::Patterns;

    fn run(
        design: &Design,
        lib: &Library,
        roles: impl Fn(&str) -> Role,
    ) -> Vec<(Vec<String>, bool)> {
        let graph = Graph::build(design, lib);
        let timing = testlib::flat_timing(design, 20.0, 4.0, 80.0, 30.0);
        let slow = CornerData::from_timing(&graph, Corner::Slow, &[&timing]);
        let routes = RouteModel::default();
        let est = Estimator::new(lib, design, &graph, [&slow, &slow], [&routes, &routes]);
        let protection = Protection::find(design, lib, &Patterns::default());
        let roles: Vec<Role> = design.instances.iter().map(|i| roles(&i.name)).collect();
        candidates(&est, &protection, &roles)
            .into_iter()
            .map(|(c, h)| {
                (
                    c.iter()
                        .map(|&i| design.instances[i].name.clone())
                        .collect(),
                    h,
                )
            })
            .collect()
    }

    #[test]
    fn repeater_chain_is_one_candidate() {
        let lib = testlib::library();
        let design = testlib::chain(&["INVx2_SL", "BUFx2_SL", "BUFx4_SL", "BUFx2_SL", "INVx2_SL"]);
        let found = run(&design, &lib, |n| {
            if n.starts_with('u') {
                Role::Repeater
            } else {
                Role::Register
            }
        });
        assert_eq!(found[0].0, vec!["u1", "u2", "u3"]);
        assert_eq!(found.len(), 4);

        let graph = Graph::build(&design, &lib);
        let timing = testlib::flat_timing(&design, 20.0, 4.0, 80.0, 30.0);
        let slow = CornerData::from_timing(&graph, Corner::Slow, &[&timing]);
        let routes = RouteModel::default();
        let est = Estimator::new(&lib, &design, &graph, [&slow, &slow], [&routes, &routes]);
        let chain: Vec<usize> = ["u1", "u2", "u3"]
            .iter()
            .map(|n| design.inst_by_name[*n])
            .collect();
        let effect = est.removal(&chain).unwrap();
        let removal = Removal {
            chain,
            hold: false,
            saved: 1.0,
            delay: 0.0,
            score: 1.0,
            effect,
        };
        let mut groups = Groups::after(6);
        let lines = removal.lines(&est, &mut groups);
        assert!(lines.iter().all(|l| l.group == 7));
        let kept: Vec<&str> = lines
            .iter()
            .map(|l| match &l.edit {
                Edit::RemoveBuffer {
                    kept_net,
                    removed_net,
                    ..
                } => {
                    assert!(removed_net.starts_with('n'));
                    kept_net.as_str()
                }
                _ => unreachable!(),
            })
            .collect();
        assert_eq!(kept, vec!["n1", "n1", "n1"]);

        // the lines replay in order on the design
        let mut copy = design.clone();
        for line in &lines {
            copy.apply(&lib, &line.edit).unwrap();
        }
        let n1 = copy.net_by_name["n1"];
        assert!(copy.nets[n1]
            .pins
            .iter()
            .any(|&p| copy.pin_name(p) == "u4/A"));
    }

    // Numbers that the tree programme handed out are never given again.
    #[test]
    fn claimed_groups_are_skipped() {
        let mut groups = Groups::default();
        assert_eq!(groups.next(), 1);
        groups.claim(5);
        assert_eq!(groups.take(), 6);
        groups.claim(3);
        assert_eq!(groups.take(), 7);
    }

    #[test]
    fn hold_cells_stay_single_and_port_buffers_never_show() {
        let lib = testlib::library();
        let mut b = Builder::new();
        b.inst("r0", "DFFx1_SL", 0)
            .inst("h0", "HBx1p_SL", 0)
            .inst("h1", "HBx1p_SL", 0)
            .inst("r1", "DFFx1_SL", 0)
            .inst("out", "BUFx2_SL", 0);
        b.net("n0", &["r0/QN", "h0/A", "out/A"])
            .net("n1", &["h0/Y", "h1/A"])
            .net("n2", &["h1/Y", "r1/D"])
            .net("po", &["out/Y", "<po"]);
        let design = b.build();
        let found = run(&design, &lib, |n| {
            if n.starts_with('h') {
                Role::Hold
            } else {
                Role::Logic
            }
        });
        let names: Vec<Vec<String>> = found.iter().map(|(c, _)| c.clone()).collect();
        assert_eq!(names, vec![vec!["h0".to_string()], vec!["h1".to_string()]]);
        assert!(found.iter().all(|(_, hold)| *hold));
    }

    #[test]
    fn hold_role_comes_from_the_estimate() {
        use crate::batch::tests::{floors, start};
        use crate::model::SceneTiming;
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_SL", "HBx1p_SL"]);
        let graph = Graph::build(&design, &lib);
        let protection = Protection::find(&design, &lib, &Patterns::default());
        let role_of = |hold: f64| {
            let timing = start(&design, 80.0, hold);
            let floors = floors(&timing);
            let views = testlib::Views::new(&graph, &timing[0].1, &timing[1].1);
            let est = views.estimator(&lib, &design, &graph);
            let views: Vec<&SceneTiming> = timing.iter().map(|(_, t)| t).collect();
            let mut tracker = Tracker::new(&graph, &floors, views, 0.0);
            let mut roles = vec![Role::Logic; design.instances.len()];
            classify(&est, &mut tracker, &protection, &mut roles);
            // probing leaves the budgets as they were
            let u1 = design.inst_by_name["u1"];
            let mut again = est.removal(&[u1]).unwrap();
            for d in again.deltas.iter_mut().flatten() {
                d.late = 0.0;
            }
            again.electric = Default::default();
            let first = tracker.probe(&again).is_ok();
            assert_eq!(tracker.probe(&again).is_ok(), first);
            assert_eq!(!first, roles[u1] == Role::Hold);
            roles[u1]
        };
        // 3 ps of hold slack cannot lose the delay cell, 100 ps can
        assert_eq!(role_of(3.0), Role::Hold);
        assert_eq!(role_of(100.0), Role::Repeater);
    }
}
