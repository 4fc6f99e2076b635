// ----------------------------------------------------------------------------
// spec_annotation.rs : batches refused while a touched net is unannotated
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashSet;

use reclaim::batch::{self, Candidate, Timer};
use reclaim::estimate::{CornerData, Effect, Estimator, Rc, RouteModel};
use reclaim::floors::{Floors, Guards};
use reclaim::graph::Graph;
use reclaim::model::{Corner, Design, Edit, EditLine, Library, Scene, SceneTiming};

// Four scene timers in one, recording what they were asked.
struct Timers {
    start: Vec<SceneTiming>,
    bare: HashSet<String>,
    applied: Vec<EditLine>,
    annotated: HashSet<String>,
    timed: usize,
}

impl Timers {
    fn new(start: &[(Scene, SceneTiming)], bare: &[&str]) -> Timers {
        Timers {
            start: start.iter().map(|(_, timing)| timing.clone()).collect(),
            bare: bare.iter().map(|net| net.to_string()).collect(),
            applied: Vec::new(),
            annotated: HashSet::new(),
            timed: 0,
        }
    }
}

impl Timer for Timers {
    fn apply(&mut self, lines: &[EditLine]) -> reclaim::Result<()> {
        self.applied.extend(lines.iter().cloned());
        Ok(())
    }

    fn revert(&mut self, lines: &[EditLine]) -> reclaim::Result<()> {
        for line in lines {
            let at = self
                .applied
                .iter()
                .position(|applied| applied == line)
                .unwrap_or_else(|| panic!("revert of a line never applied: {:?}", line));
            self.applied.remove(at);
        }
        Ok(())
    }

    fn annotate(&mut self, nets: &[(String, [Rc; 2])]) -> reclaim::Result<()> {
        self.annotated.extend(nets.iter().map(|(net, _)| net.clone()));
        Ok(())
    }

    fn unannotated(&mut self) -> reclaim::Result<HashSet<String>> {
        Ok(self.bare.clone())
    }

    fn timing(&mut self) -> reclaim::Result<Vec<SceneTiming>> {
        self.timed += 1;
        Ok(self.start.clone())
    }
}

struct Block {
    library: Library,
    design: Design,
    graph: Graph,
    start: Vec<(Scene, SceneTiming)>,
    slow: CornerData,
    fast: CornerData,
    routes: RouteModel,
}

fn block() -> Block {
    let library = common::spec_library();
    let design = common::dump("edits");
    let graph = Graph::build(&design, &library);
    let dout: &[&str] = &[
        "din", "drv/A", "drv/Y", "B1/A", "B1/Y", "B2/A", "B2/Y", "g1/A", "g1/Y", "s1/A", "s1/Y", "k1/A",
        "k1/Y", "out/A", "out/Y", "dout",
    ];
    let dout2: &[&str] = &["s2/A", "s2/Y", "g2/A", "g2/Y", "dout2"];
    let start: Vec<(Scene, SceneTiming)> = common::scenes()
        .into_iter()
        .map(|scene| (scene, common::timing_of(&design, &[(dout, "dout", 150.0, 60.0), (dout2, "dout2", 150.0, 60.0)], 20.0, 4.0)))
        .collect();
    let slow: Vec<&SceneTiming> = start.iter().filter(|(s, _)| s.corner == "slow").map(|(_, t)| t).collect();
    let fast: Vec<&SceneTiming> = start.iter().filter(|(s, _)| s.corner == "fast").map(|(_, t)| t).collect();
    let slow = CornerData::from_timing(&graph, Corner::Slow, &slow);
    let fast = CornerData::from_timing(&graph, Corner::Fast, &fast);
    Block {
        library,
        design,
        graph,
        start,
        slow,
        fast,
        routes: RouteModel::default(),
    }
}

impl Block {
    fn estimator(&self) -> Estimator<'_> {
        Estimator::new(
            &self.library,
            &self.design,
            &self.graph,
            [&self.slow, &self.fast],
            [&self.routes, &self.routes],
        )
    }

    fn inst(&self, name: &str) -> usize {
        self.design.inst(name).unwrap_or_else(|| panic!("no instance {}", name))
    }

    fn removal(&self) -> Candidate {
        let effect = self
            .estimator()
            .removal(&[self.inst("B1")])
            .expect("an estimate for the removal of B1");
        Candidate {
            lines: vec![EditLine {
                group: 0,
                edit: Edit::RemoveBuffer {
                    inst: "B1".into(),
                    master: "BUFx2_ASAP7_75t_SL".into(),
                    kept_net: "n0".into(),
                    removed_net: "n1".into(),
                },
            }],
            effect,
            label: "B1".into(),
            option: "remove_buffer".into(),
            saved: 13.6,
        }
    }

    fn swap(&self) -> Candidate {
        let effect = self
            .estimator()
            .master_change(self.inst("g2"), self.library.index("INVx2_ASAP7_75t_L").unwrap())
            .expect("an estimate for the swap of g2");
        Candidate {
            lines: vec![EditLine {
                group: 0,
                edit: Edit::Swap {
                    inst: "g2".into(),
                    old: "INVx2_ASAP7_75t_SL".into(),
                    new: "INVx2_ASAP7_75t_L".into(),
                },
            }],
            effect,
            label: "g2".into(),
            option: "swap INVx2_ASAP7_75t_L".into(),
            saved: 9.2,
        }
    }

    fn floors(&self) -> Floors {
        Floors::new(&self.start, 10.0, Guards { setup: 10.0, hold: 5.0 })
    }
}

fn annotated_nets(effect: &Effect) -> Vec<String> {
    effect.annotate.iter().map(|(net, _)| net.clone()).collect()
}

// ============================================================================
// What a batch must annotate
// ============================================================================

#[test]
fn removal_annotates_the_surviving_net() {
    let block = block();
    let candidate = block.removal();
    let nets = annotated_nets(&candidate.effect);
    assert!(nets.contains(&"n0".to_string()), "n0 takes B2's input and is not annotated: {:?}", nets);
    for (net, corners) in &candidate.effect.annotate {
        for rc in corners {
            assert!(rc.wire_cap() > 0.0 || !rc.res.is_empty(), "{} is annotated with no wire", net);
        }
    }
}

#[test]
fn swap_in_place_needs_no_annotation() {
    let block = block();
    let candidate = block.swap();
    assert!(candidate.effect.annotate.is_empty(), "{:?}", annotated_nets(&candidate.effect));
}

// ============================================================================
// Refusal
// ============================================================================

#[test]
fn batch_with_an_unannotated_touched_net_is_refused() {
    let block = block();
    let floors = block.floors();
    let mut timers = Timers::new(&block.start, &["n0"]);
    let outcome = batch::verify(&mut timers, &floors, &block.graph, vec![block.removal(), block.swap()])
        .unwrap_or_else(|failure| panic!("{}", failure.message));

    assert!(timers.annotated.contains("n0"), "n0 was never annotated: {:?}", timers.annotated);
    assert!(outcome.kept.is_empty(), "kept: {:?}", outcome.kept.iter().map(|c| &c.label).collect::<Vec<_>>());
    assert!(timers.applied.is_empty(), "the refused batch stays applied: {:?}", timers.applied);

    let unannotated: Vec<&str> = outcome
        .declines
        .iter()
        .filter(|decline| decline.reason == "unannotated")
        .map(|decline| decline.object.as_str())
        .collect();
    assert_eq!(unannotated, vec!["B1"], "{:?}", outcome.declines);
    assert!(
        outcome.declines.iter().all(|decline| decline.object != "g2"),
        "the swap was declined: {:?}",
        outcome.declines
    );
    let retried: Vec<&str> = outcome.retry.iter().map(|candidate| candidate.label.as_str()).collect();
    assert_eq!(retried, vec!["g2"], "the swap does not return to its step");
}

#[test]
fn unannotated_net_outside_the_batch_does_not_refuse_it() {
    let block = block();
    let floors = block.floors();
    let mut timers = Timers::new(&block.start, &["m5"]);
    let outcome = batch::verify(&mut timers, &floors, &block.graph, vec![block.removal(), block.swap()])
        .unwrap_or_else(|failure| panic!("{}", failure.message));
    let kept: Vec<&str> = outcome.kept.iter().map(|candidate| candidate.label.as_str()).collect();
    assert_eq!(kept, vec!["B1", "g2"], "declines: {:?}", outcome.declines);
    assert!(timers.timed > 0, "the batch was never timed");
}

#[test]
fn annotated_batch_is_timed_and_kept() {
    let block = block();
    let floors = block.floors();
    let mut timers = Timers::new(&block.start, &[]);
    let outcome = batch::verify(&mut timers, &floors, &block.graph, vec![block.removal()])
        .unwrap_or_else(|failure| panic!("{}", failure.message));
    assert_eq!(outcome.kept.len(), 1, "declines: {:?}", outcome.declines);
    assert!(outcome.declines.is_empty(), "{:?}", outcome.declines);
    assert_eq!(timers.applied.len(), 1);
    assert!(timers.timed > 0);
}
