// ----------------------------------------------------------------------------
// spec_drc_backoff.rs : new DRC markers back off edits and fail replays
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashMap;

use reclaim::backoff::{self, Context, LineInfo, Marker, RouteIssues};
use reclaim::changes::{self, ChangeList};
use reclaim::floors::{Floors, Guards};
use reclaim::graph::Graph;
use reclaim::model::{Design, Edit, EditLine, Library, SceneTiming};
use reclaim::protect::Patterns;

use common::{edit_rows, Bench};

// ============================================================================
// Round back-off
// ============================================================================

// The hold path of the back-off tests: pb, u1, h1 (removed), u2, ob.
fn hold_path() -> (Design, Library) {
    let design = common::dump("spec_backoff");
    let mut library = common::spec_library();
    let widths: HashMap<String, i64> = design
        .instances
        .iter()
        .map(|instance| (instance.master.clone(), instance.width))
        .collect();
    library.restrict_footprints(&widths);
    (design, library)
}

// Where each line puts or takes away a cell, as the round records it: the
// removed cell's place, the new buffer's place, and none for a swap.
fn places(start: &Design, list: &ChangeList) -> Vec<LineInfo> {
    list.lines
        .iter()
        .map(|line| LineInfo {
            at: match &line.edit {
                Edit::InsertBuffer { x, y, .. } => Some((*x, *y)),
                Edit::RemoveBuffer { inst, .. } => {
                    let place = &start.instances[start.inst(inst).unwrap()];
                    Some((place.x, place.y))
                }
                _ => None,
            },
            ..LineInfo::default()
        })
        .collect()
}

// A short on M2, 0.1 um square about its centre (DBU)
fn short(sources: &[&str], (x, y): (i64, i64)) -> Marker {
    Marker {
        kind: "Short".into(),
        layer: "M2".into(),
        bbox: [x - 50, y - 50, x + 50, y + 50],
        sources: sources.iter().map(|source| source.to_string()).collect(),
    }
}

fn route_plan(start_markers: Vec<Marker>, markers: Vec<Marker>) -> (ChangeList, Vec<(String, &'static str)>, ChangeList) {
    let (start, library) = hold_path();
    let list = changes::read(&common::case("spec_drc_backoff/changes.tsv"))
        .unwrap_or_else(|failure| panic!("{}", failure.message));
    let info = places(&start, &list);
    let design = changes::dry_replay(&start, &library, &list).unwrap_or_else(|failure| panic!("{}", failure.message));
    let graph = Graph::build(&design, &library);

    // timing unchanged from the start in every scene
    let path: Vec<&str> = ["din", "pb/A", "pb/Y", "u1/A", "u1/Y", "h1/A", "h1/Y", "u2/A", "u2/Y", "ob/A", "ob/Y", "dout"]
        .into_iter()
        .collect();
    let timing: Vec<_> = common::scenes()
        .into_iter()
        .map(|scene| (scene, common::timing_of(&start, &[(&path, "dout", 30.0, 8.0)], 20.0, 4.0)))
        .collect();
    let floors = Floors::new(&timing, 10.0, Guards { setup: 10.0, hold: 5.0 });
    let live: Vec<&str> = path.iter().copied().filter(|pin| design.find_pin(pin).is_some()).collect();
    let after: Vec<SceneTiming> = common::scenes()
        .into_iter()
        .map(|_| common::timing_of(&design, &[(&live, "dout", 30.0, 8.0)], 20.0, 4.0))
        .collect();

    let patterns = Patterns::default();
    let issues = RouteIssues {
        start_markers,
        violations: markers,
        blocked: Vec::new(),
    };
    let context = Context {
        lib: &library,
        design: &design,
        graph: &graph,
        floors: &floors,
        patterns: &patterns,
        issues: &issues,
        est: None,
        margin: 3.0,
        radius: 2000,
        accepted: &[],
    };
    let plan = backoff::plan(&context, &list, &info, &after);
    let reverted = plan
        .revert
        .iter()
        .map(|(k, decline)| (backoff::line_object(&list.lines[*k]), decline.reason))
        .collect();
    let revised = backoff::revise(&start, &library, &list, &info, &plan);
    (list, reverted, revised.list)
}

// A short 0.06 um right of and 0.05 um above the new buffer rb1; the
// removed h1 lies 2.2 um away.
#[test]
fn short_beside_an_inserted_buffer_reverts_that_edit() {
    let (list, reverted, revised) = route_plan(Vec::new(), vec![short(&["net:n2", "net:rn1"], (8700, 1400))]);
    assert_eq!(reverted, vec![("rb1".to_string(), "backoff_route")]);
    let kept: Vec<EditLine> = list
        .lines
        .iter()
        .filter(|line| backoff::line_object(line) != "rb1")
        .cloned()
        .collect();
    assert_eq!(revised.lines, kept);
    let (start, library) = hold_path();
    changes::dry_replay(&start, &library, &revised).unwrap_or_else(|failure| panic!("{}", failure.message));
}

// The start's own short, reported again at the same place, reverts nothing.
#[test]
fn the_start_short_reverts_nothing() {
    let start = vec![short(&["net:n2", "net:rn1"], (8720, 1420))];
    let (_, reverted, _) = route_plan(start, vec![short(&["net:rn1", "net:n2"], (8700, 1400))]);
    assert!(reverted.is_empty(), "{:?}", reverted);
}

// The start has one short between two other nets elsewhere. The counts are
// equal, which once let the result through, but its short is new and rb1
// goes back.
#[test]
fn a_short_between_other_nets_is_new_with_equal_counts() {
    let start = vec![short(&["net:net773", "net:net819"], (30000, 30000))];
    let (_, reverted, _) = route_plan(start, vec![short(&["net:n2", "net:rn1"], (8700, 1400))]);
    assert_eq!(reverted, vec![("rb1".to_string(), "backoff_route")]);

    // the same nets at another place are new too
    let start = vec![short(&["net:n2", "net:rn1"], (30000, 30000))];
    let (_, reverted, _) = route_plan(start, vec![short(&["net:n2", "net:rn1"], (8700, 1400))]);
    assert_eq!(reverted, vec![("rb1".to_string(), "backoff_route")]);
}

// ============================================================================
// Final replay
// ============================================================================

// Round 1 backs off u3, so u0 and u1 go to the final replay, which leaves
// one DRC marker where the start and the no-edit reroute have none. The
// list of u0 and u1 must not be delivered as passing.
#[test]
fn replay_with_a_new_marker_fails_its_checks() {
    let bench = Bench::new("drc_final_replay", "spec_drc_backoff/replay", 1, "[guard]\nsetup = 10\nhold  = 5\n");
    let exit = bench.run();
    assert!(exit.code == 0 || exit.code == 1, "{}", exit.text());
    let final_list = edit_rows(&bench.file("final/changes.tsv"));
    let names: Vec<&str> = final_list.iter().map(|fields| fields[2].as_str()).collect();
    assert_eq!(names, vec!["u0", "u1"], "the case needs u0 and u1 in the final replay");
    let markers = common::read(&bench.output.join("final/eco/drc.rpt"));
    assert_eq!(markers.matches("bbox =").count(), 1);

    let delivered = bench.edits("changes.tsv");
    assert_ne!(delivered, final_list, "the list with the new violation was delivered (exit {})", exit.code);
    assert!(bench.output.join("repair").is_dir(), "the failed replay was not repaired");
}

// The repair backs the routing miss off as a round does: the edit nearest
// the marker, measured from its cells, is u1, whose cell the short touches,
// and u0 alone then replays without it.
#[test]
fn repair_reverts_the_edit_nearest_the_new_marker() {
    let bench = Bench::new("drc_final_nearest", "spec_drc_backoff/replay", 1, "[guard]\nsetup = 10\nhold  = 5\n");
    let exit = bench.run();
    let declined = bench.declined();
    assert!(
        declined.iter().any(|row| row[0] == "u1" && row[2] == "backoff_route"),
        "u1 is not backed off for the short beside it: {:?}",
        declined.iter().filter(|row| row[0] == "u1").collect::<Vec<_>>()
    );
    assert_eq!(exit.code, 0, "{}", exit.text());
    let delivered: Vec<String> = bench.edits("changes.tsv").iter().map(|fields| fields[2].clone()).collect();
    assert_eq!(delivered, vec!["u0"]);
}
