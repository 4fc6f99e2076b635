// ----------------------------------------------------------------------------
// options.rs : one ranked queue of Vt and size options
// ----------------------------------------------------------------------------

use std::collections::HashSet;

use crate::estimate::{Effect, Estimator, SLOW};
use crate::graph::is_live;
use crate::model::{Edit, EditLine, Library};
use crate::protect::{Decline, Guard, Patterns, Protection};

// Below this an option's delay counts as this much, so that options which
// cost nothing rank by leakage alone instead of dividing by zero.
pub const DELAY_FLOOR: f64 = 0.1;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum OptionKind {
    Swap,
    Downsize,
    DownsizeVt,
}

#[derive(Clone, Debug)]
pub struct CellOption {
    pub inst: usize,
    pub from: usize,
    pub to: usize,
    pub kind: OptionKind,
    pub saved: f64,
    pub delay: f64,
    pub score: f64,
    pub effect: Effect,
}

pub fn score(saved: f64, delay: f64) -> f64 {
    saved / delay.max(DELAY_FLOOR)
}

// Options that add no delay come first, by leakage saved, then the rest by
// leakage saved per ps.
fn order(a: &CellOption, b: &CellOption) -> std::cmp::Ordering {
    let free = |o: &CellOption| o.delay <= 0.0;
    free(b)
        .cmp(&free(a))
        .then_with(|| {
            if free(a) {
                b.saved.total_cmp(&a.saved)
            } else {
                b.score.total_cmp(&a.score)
            }
        })
        .then(b.saved.total_cmp(&a.saved))
}

fn ahead(a: &CellOption, b: &CellOption) -> bool {
    order(a, b) == std::cmp::Ordering::Less
}

fn higher_vt(lib: &Library, from: usize, to: usize) -> bool {
    match (lib.masters[from].vt, lib.masters[to].vt) {
        (Some(a), Some(b)) => b.rank() > a.rank(),
        _ => false,
    }
}

fn same_vt(lib: &Library, a: usize, b: usize) -> bool {
    lib.masters[a].vt == lib.masters[b].vt
}

// Masters a cell may move to: a higher Vt of the same size, a smaller size
// of the same Vt, or a smaller size in a higher Vt. The flag tells whether
// dont_use took any away.
pub fn targets(
    lib: &Library,
    from: usize,
    guard: Guard,
    patterns: &Patterns,
) -> (Vec<(usize, OptionKind)>, bool) {
    let mut found: Vec<(usize, OptionKind)> = Vec::new();
    let vt_siblings = lib.vt_siblings.get(&from).cloned().unwrap_or_default();
    for &v in &vt_siblings {
        if v != from && higher_vt(lib, from, v) {
            found.push((v, OptionKind::Swap));
        }
    }
    if guard == Guard::Free {
        let drive = lib.masters[from].drive;
        let mut bases = vec![from];
        bases.extend(
            vt_siblings
                .iter()
                .copied()
                .filter(|&v| higher_vt(lib, from, v)),
        );
        for base in bases {
            for &s in lib
                .size_siblings
                .get(&base)
                .map(Vec::as_slice)
                .unwrap_or(&[])
            {
                if lib.masters[s].drive < drive && same_vt(lib, base, s) {
                    let kind = if base == from {
                        OptionKind::Downsize
                    } else {
                        OptionKind::DownsizeVt
                    };
                    if !found.iter().any(|&(t, _)| t == s) {
                        found.push((s, kind));
                    }
                }
            }
        }
    }
    let before = found.len();
    found.retain(|&(t, _)| !lib.masters[t].dont_use && !patterns.dont_use(&lib.masters[t].name));
    let lost = found.len() < before;
    (found, lost)
}

impl CellOption {
    pub fn line(&self, est: &Estimator) -> EditLine {
        let inst = &est.design.instances[self.inst];
        let old = est.lib.masters[self.from].name.clone();
        let new = est.lib.masters[self.to].name.clone();
        let edit = match self.kind {
            OptionKind::Swap => Edit::Swap {
                inst: inst.name.clone(),
                old,
                new,
            },
            OptionKind::Downsize | OptionKind::DownsizeVt => Edit::Resize {
                inst: inst.name.clone(),
                old,
                new,
                x: inst.x,
                y: inst.y,
                orient: inst.orient.clone(),
            },
        };
        EditLine { group: 0, edit }
    }

    pub fn label(&self, est: &Estimator) -> String {
        let kind = match self.kind {
            OptionKind::Swap => "swap",
            OptionKind::Downsize | OptionKind::DownsizeVt => "resize",
        };
        format!("{} {}", kind, est.lib.masters[self.to].name)
    }
}

// Every option of every free cell, best first. Options already declined
// (instance and target master) are left out; declines for cells with no
// option at all are returned when asked for.
pub fn queue(
    est: &Estimator,
    protection: &Protection,
    patterns: &Patterns,
    declined: &HashSet<(String, String)>,
    report: bool,
) -> (Vec<CellOption>, Vec<Decline>) {
    queue_above(est, protection, patterns, declined, report, 0.0)
}

// A resize changes the footprint, so every net of the cell is rerouted.
// Resizes that save less than the floor (nW at TT) are not offered.
pub fn queue_above(
    est: &Estimator,
    protection: &Protection,
    patterns: &Patterns,
    declined: &HashSet<(String, String)>,
    report: bool,
    resize_floor: f64,
) -> (Vec<CellOption>, Vec<Decline>) {
    let mut options = Vec::new();
    let mut declines = Vec::new();
    for inst in 0..est.design.instances.len() {
        if !is_live(est.design, inst) || protection.guard[inst] == Guard::Frozen {
            continue;
        }
        let Some(from) = est.masters[inst] else {
            continue;
        };
        let name = &est.design.instances[inst].name;
        let (targets, lost) = targets(est.lib, from, protection.guard[inst], patterns);
        if targets.is_empty() {
            if report {
                let reason = if lost { "dont_use" } else { "no_option" };
                declines.push(Decline::new(name, "-", reason));
            }
            continue;
        }
        // A cell holds one place, with its best option; the next one comes
        // up once that is taken or declined.
        let mut best: Option<CellOption> = None;
        let mut below_floor = false;
        for (to, kind) in targets {
            if declined.contains(&(name.clone(), est.lib.masters[to].name.clone())) {
                continue;
            }
            let Some(mut effect) = est.master_change(inst, to) else {
                continue;
            };
            if kind != OptionKind::Swap {
                effect.nets = est.structural(inst);
            }
            let saved = -effect.leakage;
            if saved <= 0.0 {
                continue;
            }
            if kind != OptionKind::Swap && saved < resize_floor {
                below_floor = true;
                continue;
            }
            let delay = effect.local[SLOW];
            let option = CellOption {
                inst,
                from,
                to,
                kind,
                saved,
                delay,
                score: score(saved, delay),
                effect,
            };
            if best.as_ref().is_none_or(|b| ahead(&option, b)) {
                best = Some(option);
            }
        }
        if best.is_none() && below_floor && report {
            declines.push(Decline::new(name, "-", "resize_floor"));
        }
        options.extend(best);
    }
    options.sort_by(|a, b| order(a, b).then(a.inst.cmp(&b.inst)).then(a.to.cmp(&b.to)));
    (options, declines)
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::estimate::{testlib, CornerData, RouteModel};
    use crate::graph::Graph;
    use crate::model::Corner;

    // A BUFx4_SL with 17 ps to spare: BUFx4_L costs about 8.4 ps and saves
    // 21.5 nW, BUFx2_SL costs about 9 ps and saves 10.2 nW, and no second
    // option fits in what either leaves.
    #[test]
    fn one_queue_prefers_the_swap() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_R", "BUFx4_SL", "INVx2_R"]);
        let graph = Graph::build(&design, &lib);
        let timing = testlib::flat_timing(&design, 20.0, 8.0, 40.0, 30.0);
        let slow = CornerData::from_timing(&graph, Corner::Slow, &[&timing]);
        let fast = CornerData::from_timing(&graph, Corner::Fast, &[&timing]);
        let routes = RouteModel::default();
        let est = Estimator::new(&lib, &design, &graph, [&slow, &fast], [&routes, &routes]);
        let mut patterns = Patterns::default();
        let protection = Protection::find(&design, &lib, &patterns);

        let (options, _) = queue(&est, &protection, &patterns, &HashSet::new(), false);
        let u1 = design.inst_by_name["u1"];
        let mine: Vec<&CellOption> = options.iter().filter(|o| o.inst == u1).collect();
        let name = |o: &CellOption| lib.masters[o.to].name.clone();
        assert_eq!(mine.len(), 1);
        assert_eq!(name(mine[0]), "BUFx4_L");
        assert!((mine[0].saved - 21.5).abs() < 1e-9);

        // BUFx2_SL comes up once the other options are declined, and ranks lower
        let mut declined = HashSet::new();
        for taken in ["BUFx4_L", "BUFx4_R", "BUFx2_L", "BUFx2_R"] {
            declined.insert(("u1".to_string(), taken.to_string()));
        }
        let (second, _) = queue(&est, &protection, &patterns, &declined, false);
        let x2 = second.iter().find(|o| o.inst == u1).unwrap();
        assert_eq!(name(x2), "BUFx2_SL");
        assert!((x2.saved - 10.2).abs() < 1e-9);
        assert!(mine[0].score > x2.score);

        // 17 ps to spare take BUFx4_L, and what is left fits nothing more
        let mut spare = 17.0;
        assert!(mine[0].delay <= spare);
        spare -= mine[0].delay;

        // after the swap, the next options start from BUFx4_L and none fits
        let from = lib.by_name["BUFx4_L"];
        let (next, _) = targets(&lib, from, Guard::Free, &patterns);
        let names: Vec<String> = next
            .iter()
            .map(|&(t, _)| lib.masters[t].name.clone())
            .collect();
        assert_eq!(names, vec!["BUFx4_R", "BUFx2_L", "BUFx2_R"]);
        let mut swapped = design.clone();
        swapped.instances[u1].master = "BUFx4_L".into();
        let graph2 = Graph::build(&swapped, &lib);
        let est2 = Estimator::new(&lib, &swapped, &graph2, [&slow, &fast], [&routes, &routes]);
        for (to, _) in next {
            let e = est2.master_change(u1, to).unwrap();
            assert!(e.delay_added() > spare, "{} fits", lib.masters[to].name);
        }

        // dont_use removes a target, and a register may only swap
        patterns.dont_use.push("BUFx4_L".into());
        let (t, lost) = targets(&lib, lib.by_name["BUFx4_SL"], Guard::Free, &patterns);
        assert!(lost && !t.iter().any(|&(m, _)| m == lib.by_name["BUFx4_L"]));
        let (t, _) = targets(
            &lib,
            lib.by_name["BUFx4_SL"],
            Guard::SwapOnly,
            &Patterns::default(),
        );
        assert!(t.iter().all(|&(_, k)| k == OptionKind::Swap));
    }

    #[test]
    fn zero_delay_is_guarded() {
        assert_eq!(score(2.0, 0.0), 20.0);
        assert_eq!(score(2.0, -5.0), 20.0);
        assert_eq!(score(2.0, 1.0), 2.0);
    }

    #[test]
    fn bottom_cells_are_declined_once_asked() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_R"]);
        let graph = Graph::build(&design, &lib);
        let timing = testlib::flat_timing(&design, 20.0, 8.0, 40.0, 30.0);
        let slow = CornerData::from_timing(&graph, Corner::Slow, &[&timing]);
        let routes = RouteModel::default();
        let est = Estimator::new(&lib, &design, &graph, [&slow, &slow], [&routes, &routes]);
        let patterns = Patterns::default();
        let protection = Protection::find(&design, &lib, &patterns);
        let (_, declines) = queue(&est, &protection, &patterns, &HashSet::new(), true);
        assert!(declines
            .iter()
            .any(|d| d.object == "u0" && d.reason == "no_option"));
    }
}
