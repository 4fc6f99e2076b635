// ----------------------------------------------------------------------------
// spec_revert_escalation.rs : reverts of a verification batch that misses
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashSet;

use reclaim::batch::{self, Candidate, Timer};
use reclaim::estimate::{Delta, Effect, Rc, FAST, SLOW};
use reclaim::floors::{Floors, Guards};
use reclaim::graph::Graph;
use reclaim::liberty::{self, Options, Source};
use reclaim::model::{Corner, Design, Edit, EditLine, Library, Scene, SceneTiming};
use reclaim::protect::Decline;

use common::{case, endpoint, scenes};

// The block: registers ra to rf. ra, rb and rc are clocked by clk, rd and re
// by clk2, rf by clk3. ra/Q drives the buffers u1 to u8 in a chain to rb/D,
// and rd/Q drives w1 to rc/D, so rc/D's data cone holds w1 and rd/Q, and
// its clock culprits are the registers on clk (its own) and on clk2 (rd's).
fn block() -> (Library, Design, Graph) {
    let source = |path: std::path::PathBuf, corner: Corner| Source {
        path,
        corner: Some(corner),
        from_pattern: false,
    };
    let mut sources = Vec::new();
    for (file, corner) in [
        ("spec_ss.lib", Corner::Slow),
        ("spec_ff.lib", Corner::Fast),
        ("spec_tt.lib", Corner::Typical),
    ] {
        sources.push(source(case(&format!("lib/{}", file)), corner));
        sources.push(source(case("spec_revert_escalation/spec_reg.lib"), corner));
    }
    let (library, _) = liberty::load(&sources, &Options::default())
        .unwrap_or_else(|failure| panic!("Liberty does not load: {}", failure.message));
    let design = common::dump("spec_revert_escalation");
    let graph = Graph::build(&design, &library);
    (library, design, graph)
}

// ============================================================================
// Start, floors and batch
// ============================================================================

// rb/D and rc/D start at 30 ps and dz at 0 ps, so WNS is 0 in every scene
// and the setup spending floor of rb/D and rc/D is min(30, 0 + 10) = 10 ps.
// Hold is 30 ps everywhere.
fn start() -> Vec<(Scene, SceneTiming)> {
    scenes()
        .into_iter()
        .map(|scene| {
            let timing = SceneTiming {
                endpoints: vec![
                    endpoint("rb/D", Some(30.0), Some(30.0)),
                    endpoint("rc/D", Some(30.0), Some(30.0)),
                    endpoint("dz", Some(0.0), Some(30.0)),
                ],
                ..SceneTiming::default()
            };
            (scene, timing)
        })
        .collect()
}

fn floors(start: &[(Scene, SceneTiming)]) -> Floors {
    Floors::new(start, 1000.0, Guards { setup: 10.0, hold: 5.0 })
}

// A Vt swap of one cell, estimated to add `slow` and `fast` ps at its output.
fn swap(graph: &Graph, inst: &str, slow: f64, fast: f64) -> Candidate {
    let output = if inst.starts_with('r') { "Q" } else { "Y" };
    let pin = graph
        .pin(&format!("{}/{}", inst, output))
        .unwrap_or_else(|| panic!("no pin {}/{}", inst, output));
    let mut effect = Effect::default();
    effect.deltas[SLOW] = vec![Delta { pin, late: slow, early: 0.0 }];
    effect.deltas[FAST] = vec![Delta { pin, late: fast, early: 0.0 }];
    let master = if inst.starts_with('r') { "DFFx1" } else { "BUFx2" };
    Candidate {
        lines: vec![EditLine {
            group: 0,
            edit: Edit::Swap {
                inst: inst.to_string(),
                old: format!("{}_ASAP7_75t_SL", master),
                new: format!("{}_ASAP7_75t_L", master),
            },
        }],
        effect,
        label: inst.to_string(),
        option: format!("swap {}_ASAP7_75t_L", master),
        saved: 1.0,
    }
}

// ============================================================================
// Scripted timer
// ============================================================================

type Slack = dyn Fn(&str, &str, &HashSet<String>) -> Option<f64>;

// Times every scene from the start, with the setup slack of an endpoint
// replaced where `slack` gives one for the scene, endpoint and the set of
// instances whose edit is live. Each revert is recorded with its instances.
struct ScriptedTimer {
    start: Vec<(Scene, SceneTiming)>,
    live: HashSet<String>,
    slack: Box<Slack>,
    reverts: Vec<Vec<String>>,
}

impl ScriptedTimer {
    fn new(start: &[(Scene, SceneTiming)], slack: Box<Slack>) -> ScriptedTimer {
        ScriptedTimer {
            start: start.to_vec(),
            live: HashSet::new(),
            slack,
            reverts: Vec::new(),
        }
    }
}

fn instance(line: &EditLine) -> String {
    match &line.edit {
        Edit::Swap { inst, .. } | Edit::Resize { inst, .. } => inst.clone(),
        other => panic!("the scripted timer takes swaps only: {:?}", other),
    }
}

impl Timer for ScriptedTimer {
    fn apply(&mut self, lines: &[EditLine]) -> reclaim::Result<()> {
        for line in lines {
            self.live.insert(instance(line));
        }
        Ok(())
    }

    fn revert(&mut self, lines: &[EditLine]) -> reclaim::Result<()> {
        let mut names: Vec<String> = lines.iter().map(instance).collect();
        for name in &names {
            self.live.remove(name);
        }
        names.sort();
        self.reverts.push(names);
        Ok(())
    }

    fn annotate(&mut self, _nets: &[(String, [Rc; 2])]) -> reclaim::Result<()> {
        Ok(())
    }

    fn unannotated(&mut self) -> reclaim::Result<HashSet<String>> {
        Ok(HashSet::new())
    }

    fn timing(&mut self) -> reclaim::Result<Vec<SceneTiming>> {
        Ok(self
            .start
            .iter()
            .map(|(scene, timing)| {
                let mut timing = timing.clone();
                for end in timing.endpoints.iter_mut() {
                    if let Some(slack) = (self.slack)(&scene.name(), &end.pin, &self.live) {
                        end.setup_slack = Some(slack);
                    }
                }
                timing
            })
            .collect())
    }
}

struct Verified {
    kept: Vec<String>,
    declines: Vec<Decline>,
    reverts: Vec<Vec<String>>,
}

fn verify(graph: &Graph, batch: Vec<Candidate>, slack: Box<Slack>) -> Verified {
    let start = start();
    let floors = floors(&start);
    let mut timer = ScriptedTimer::new(&start, slack);
    let outcome = batch::verify(&mut timer, &floors, graph, batch)
        .unwrap_or_else(|failure| panic!("verify failed: {}", failure.message));
    assert!(outcome.retry.is_empty(), "edits sent back: {:?}", outcome.retry.len());
    let mut kept: Vec<String> = outcome.kept.iter().map(|candidate| candidate.label.clone()).collect();
    kept.sort();
    Verified {
        kept,
        declines: outcome.declines,
        reverts: timer.reverts,
    }
}

fn names(list: &[&str]) -> Vec<String> {
    list.iter().map(|name| name.to_string()).collect()
}

fn declined_objects(verified: &Verified) -> Vec<String> {
    let mut objects: Vec<String> = verified.declines.iter().map(|decline| decline.object.clone()).collect();
    objects.sort();
    objects
}

fn numbers_in(text: &str) -> Vec<f64> {
    text.split(|ch: char| !(ch.is_ascii_digit() || ch == '.' || ch == '-'))
        .filter_map(|word| word.parse().ok())
        .collect()
}

// slack of one endpoint in one scene while any of `culprits` is live
fn missing_while(scene: &'static str, pin: &'static str, culprits: &'static [&'static str], slack: f64) -> Box<Slack> {
    Box::new(move |name, end, live| {
        (name == scene && end == pin && culprits.iter().any(|culprit| live.contains(*culprit))).then_some(slack)
    })
}

// ============================================================================
// Edits of the data cone
// ============================================================================

// u2 carries the largest estimate of the four, and the timer mends rb/D at
// func/slow once u2 is reverted, so u2 alone goes.
#[test]
fn first_miss_reverts_one_edit_the_largest_estimate_first() {
    let (_, _, graph) = block();
    let batch = vec![
        swap(&graph, "u1", 1.0, 0.5),
        swap(&graph, "u2", 4.0, 2.0),
        swap(&graph, "u3", 2.0, 1.0),
        swap(&graph, "u4", 3.0, 1.5),
    ];
    let verified = verify(&graph, batch, missing_while("func/slow", "rb/D", &["u2"], 4.0));
    assert_eq!(verified.reverts, vec![names(&["u2"])]);
    assert_eq!(verified.kept, names(&["u1", "u3", "u4"]));

    assert_eq!(verified.declines.len(), 1);
    let decline = &verified.declines[0];
    assert_eq!((decline.object.as_str(), decline.reason), ("u2", "setup_floor"));
    assert_eq!(decline.scene, "func/slow");
    assert!(decline.detail.contains("rb/D"), "the endpoint is not named: {}", decline.detail);
    let figures = numbers_in(&decline.detail);
    assert!(
        figures.contains(&4.0) && figures.contains(&10.0),
        "the slack (4 ps) and floor (10 ps) are not given: {}",
        decline.detail
    );
}

// rb/D misses at func/slow while two or more of u1 to u8 are live. The
// estimates rank them u1 first and u8 last. The misses revert 1, then 2,
// then 4 edits, which leaves u8.
#[test]
fn repeated_miss_of_one_endpoint_reverts_twice_as_many_each_time() {
    let (_, _, graph) = block();
    let batch: Vec<Candidate> = (1..=8)
        .map(|k| swap(&graph, &format!("u{}", k), (9 - k) as f64, 1.0))
        .collect();
    let slack: Box<Slack> = Box::new(|scene, end, live| {
        let chain = live.iter().filter(|name| name.starts_with('u')).count();
        (scene == "func/slow" && end == "rb/D" && chain >= 2).then_some(5.0)
    });
    let verified = verify(&graph, batch, slack);
    assert_eq!(
        verified.reverts,
        vec![names(&["u1"]), names(&["u2", "u3"]), names(&["u4", "u5", "u6", "u7"])]
    );
    assert_eq!(verified.kept, names(&["u8"]));
    assert!(verified.declines.iter().all(|decline| decline.reason == "setup_floor"));
}

// rb/D misses first at func/slow, which u1 mends, then at test/slow, which
// u2 mends. The miss at test/slow is that scene's first, so it reverts one
// edit, not two.
#[test]
fn repeats_are_counted_in_each_scene_apart() {
    let (_, _, graph) = block();
    let batch = vec![
        swap(&graph, "u1", 4.0, 1.0),
        swap(&graph, "u2", 3.0, 1.0),
        swap(&graph, "u3", 2.0, 1.0),
        swap(&graph, "u4", 1.0, 1.0),
    ];
    let slack: Box<Slack> = Box::new(|scene, end, live| {
        if end != "rb/D" {
            return None;
        }
        let first = scene == "func/slow" && live.contains("u1");
        let second = scene == "test/slow" && live.contains("u2") && !live.contains("u1");
        (first || second).then_some(5.0)
    });
    let verified = verify(&graph, batch, slack);
    assert_eq!(verified.reverts, vec![names(&["u1"]), names(&["u2"])]);
    assert_eq!(verified.kept, names(&["u3", "u4"]));
    let scenes: Vec<&str> = verified.declines.iter().map(|decline| decline.scene.as_str()).collect();
    assert_eq!(scenes, vec!["func/slow", "test/slow"]);
}

// rb/D misses at func/slow and func/fast at once, while both u1 and u2 are
// live. u1 has the larger slow-corner estimate and u2 the larger
// fast-corner one. The miss is rb/D's first, so one edit goes, and either
// one mends both scenes.
#[test]
fn endpoint_missing_in_two_scenes_reverts_one_edit_for_one_miss() {
    let (_, _, graph) = block();
    let batch = vec![
        swap(&graph, "u1", 6.0, 1.0),
        swap(&graph, "u2", 1.0, 6.0),
        swap(&graph, "u3", 0.5, 0.5),
    ];
    let slack: Box<Slack> = Box::new(|scene, end, live| {
        let both = live.contains("u1") && live.contains("u2");
        ((scene == "func/slow" || scene == "func/fast") && end == "rb/D" && both).then_some(5.0)
    });
    let verified = verify(&graph, batch, slack);
    assert_eq!(verified.reverts.len(), 1, "reverts: {:?}", verified.reverts);
    assert_eq!(verified.reverts[0].len(), 1, "one miss reverted {:?}", verified.reverts[0]);
    assert_eq!(verified.declines.len(), 1, "{:?}", declined_objects(&verified));
    assert_eq!(verified.kept.len(), 2, "kept {:?}", verified.kept);
    assert!(verified.kept.contains(&"u3".to_string()));
}

// rb/D misses in two scenes at once while both u1 and u2 are live, and
// either one mends both. The one miss ranks its culprits by their largest
// estimate over the corners of its scenes. At func/slow and func/fast u2's
// 7 ps at the fast corner passes u1's 6 ps at the slow corner, so u2 goes.
// At func/slow and test/slow only the slow corner counts, so u1 goes,
// although u2 has the largest estimate of any corner.
#[test]
fn endpoint_missing_in_several_scenes_ranks_culprits_over_those_scenes_corners() {
    let (_, _, graph) = block();
    let batch = || {
        vec![
            swap(&graph, "u1", 6.0, 1.0),
            swap(&graph, "u2", 1.0, 7.0),
            swap(&graph, "u3", 0.5, 0.5),
        ]
    };
    let missing_in = |first: &'static str, second: &'static str| -> Box<Slack> {
        Box::new(move |scene, end, live| {
            let both = live.contains("u1") && live.contains("u2");
            ((scene == first || scene == second) && end == "rb/D" && both).then_some(5.0)
        })
    };

    let verified = verify(&graph, batch(), missing_in("func/slow", "func/fast"));
    assert_eq!(verified.reverts, vec![names(&["u2"])], "slow and fast corners");
    assert_eq!(verified.kept, names(&["u1", "u3"]));

    let verified = verify(&graph, batch(), missing_in("func/slow", "test/slow"));
    assert_eq!(verified.reverts, vec![names(&["u1"])], "slow corner only");
    assert_eq!(verified.kept, names(&["u2", "u3"]));
}

// ============================================================================
// Tolerance of the spending floor
// ============================================================================

// rb/D's spending floor is 10 ps; 9.99 ps meets it and 9.98 ps misses.
#[test]
fn slack_within_the_tolerance_of_the_floor_reverts_nothing() {
    let (_, _, graph) = block();
    let batch = || vec![swap(&graph, "u1", 2.0, 1.0), swap(&graph, "u2", 1.0, 1.0)];

    let verified = verify(&graph, batch(), missing_while("func/slow", "rb/D", &["u1", "u2"], 9.99));
    assert!(verified.reverts.is_empty(), "reverted at 9.99 ps: {:?}", verified.reverts);
    assert_eq!(verified.kept, names(&["u1", "u2"]));

    let verified = verify(&graph, batch(), missing_while("func/slow", "rb/D", &["u1"], 9.98));
    assert_eq!(verified.reverts, vec![names(&["u1"])]);
    assert_eq!(verified.kept, names(&["u2"]));
}

// ============================================================================
// Registers on the clock nets
// ============================================================================

// No edit lies in rc/D's data cone. rb shares rc's clock net and re shares
// clk2 with rd, which launches into the cone, so they are the culprits,
// rb first by its estimate. rf (clk3) and u1 (rb/D's chain) are not, and
// stay. rc/D misses at func/slow while rb or re is live.
#[test]
fn registers_on_the_clock_nets_are_the_culprits_of_a_miss_outside_every_data_cone() {
    let (_, _, graph) = block();
    let batch = vec![
        swap(&graph, "rb", 3.0, 1.0),
        swap(&graph, "re", 2.0, 1.0),
        swap(&graph, "rf", 5.0, 1.0),
        swap(&graph, "u1", 6.0, 1.0),
    ];
    let verified = verify(&graph, batch, missing_while("func/slow", "rc/D", &["rb", "re"], 5.0));
    assert_eq!(verified.reverts, vec![names(&["rb"]), names(&["re"])]);
    assert_eq!(verified.kept, names(&["rf", "u1"]));
    assert!(verified
        .declines
        .iter()
        .all(|decline| decline.reason == "setup_floor" && decline.detail.contains("rc/D")));
}

// w1 lies in rc/D's data cone and goes first. The miss stays while rb is
// live, and with no edit of the data cone left rb is its culprit; rf is not.
#[test]
fn clock_culprits_follow_once_the_data_cone_edits_are_gone() {
    let (_, _, graph) = block();
    let batch = vec![
        swap(&graph, "w1", 1.0, 1.0),
        swap(&graph, "rb", 3.0, 1.0),
        swap(&graph, "rf", 5.0, 1.0),
    ];
    let verified = verify(&graph, batch, missing_while("func/slow", "rc/D", &["rb"], 5.0));
    assert_eq!(verified.reverts, vec![names(&["w1"]), names(&["rb"])]);
    assert_eq!(verified.kept, names(&["rf"]));
}

// ============================================================================
// Misses that no edit explains
// ============================================================================

// u1 and rf are neither in rc/D's data cone nor on the clock nets of its
// registers, so the miss reverts the whole batch.
#[test]
fn miss_that_no_edit_explains_reverts_every_edit_left() {
    let (_, _, graph) = block();
    let batch = vec![swap(&graph, "u1", 2.0, 1.0), swap(&graph, "rf", 1.0, 1.0)];
    let verified = verify(&graph, batch, missing_while("func/slow", "rc/D", &["u1", "rf"], 5.0));
    assert_eq!(verified.reverts, vec![names(&["rf", "u1"])]);
    assert!(verified.kept.is_empty(), "kept {:?}", verified.kept);
    assert_eq!(declined_objects(&verified), names(&["rf", "u1"]));
    for decline in &verified.declines {
        assert_eq!((decline.reason, decline.scene.as_str()), ("setup_floor", "func/slow"));
        assert!(decline.detail.contains("rc/D"), "{}", decline.detail);
    }
}

// w1 is reverted as rc/D's culprit; the miss stays, and what is left of the
// batch explains it in no way, so all of it goes.
#[test]
fn miss_left_after_its_culprits_reverts_the_rest_of_the_batch() {
    let (_, _, graph) = block();
    let batch = vec![
        swap(&graph, "w1", 1.0, 1.0),
        swap(&graph, "u1", 2.0, 1.0),
        swap(&graph, "rf", 1.0, 1.0),
    ];
    let verified = verify(&graph, batch, missing_while("func/slow", "rc/D", &["w1", "u1", "rf"], 5.0));
    assert_eq!(verified.reverts, vec![names(&["w1"]), names(&["rf", "u1"])]);
    assert!(verified.kept.is_empty(), "kept {:?}", verified.kept);
}
