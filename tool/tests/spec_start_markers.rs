// ----------------------------------------------------------------------------
// spec_start_markers.rs : DRC markers of a routed list against the start
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashMap;

use reclaim::backoff::{self, is_start_marker, new_markers, parse_markers, Context, LineInfo, Marker, RouteIssues};
use reclaim::changes::{self, ChangeList};
use reclaim::floors::{Floors, Guards};
use reclaim::graph::Graph;
use reclaim::model::{Edit, SceneTiming};
use reclaim::protect::Patterns;

fn marker(kind: &str, layer: &str, bbox: [i64; 4], sources: &[&str]) -> Marker {
    Marker {
        kind: kind.to_string(),
        layer: layer.to_string(),
        bbox,
        sources: sources.iter().map(|source| source.to_string()).collect(),
    }
}

fn short(bbox: [i64; 4], sources: &[&str]) -> Marker {
    marker("Short", "M2", bbox, sources)
}

fn parsed(text: &str) -> Vec<Marker> {
    parse_markers(text).unwrap_or_else(|message| panic!("{:?} does not parse: {}", text, message))
}

// ============================================================================
// drc_markers value
// ============================================================================

#[test]
fn one_entry_parses() {
    let markers = parsed("{Short M2 8650 1350 8750 1450 {net:net773 net:net819}}");
    assert_eq!(markers, vec![short([8650, 1350, 8750, 1450], &["net:net773", "net:net819"])]);
    assert_eq!(markers[0].centre(), (8700, 1400));
}

#[test]
fn several_entries_parse_in_order() {
    let text = "{Short M2 100 200 300 400 {net:a net:b}} \
                {{Metal Spacing} M3 -20 0 40 18 {net:c net:VSS}}\n\
                {{Cut Spacing} V2 5000 6000 5018 6018 net:d}";
    assert_eq!(
        parsed(text),
        vec![
            short([100, 200, 300, 400], &["net:a", "net:b"]),
            marker("Metal Spacing", "M3", [-20, 0, 40, 18], &["net:c", "net:VSS"]),
            marker("Cut Spacing", "V2", [5000, 6000, 5018, 6018], &["net:d"]),
        ]
    );
}

#[test]
fn braced_sources_lose_their_braces() {
    let markers = parsed("{Short M2 0 0 36 36 {{net:pix_q[3]} net:n5 {net:u0/\\data\\[2\\]}}}");
    assert_eq!(markers.len(), 1);
    assert_eq!(markers[0].sources, vec!["net:pix_q[3]", "net:n5", "net:u0/\\data\\[2\\]"]);
    assert_eq!(markers[0].bbox, [0, 0, 36, 36]);
}

#[test]
fn a_single_source_needs_no_braces() {
    assert_eq!(parsed("{Short M2 0 0 36 36 net:n5}"), vec![short([0, 0, 36, 36], &["net:n5"])]);
}

#[test]
fn an_empty_value_is_no_marker() {
    assert_eq!(parsed(""), Vec::<Marker>::new());
}

#[test]
fn an_entry_with_too_few_fields_is_an_error() {
    for text in [
        "{Short M2 0 0 36 {net:a net:b}}",
        "{Short M2 0 0 36 36}",
        "{Short}",
        "{Short M2 0 0 36 36 {net:a net:b}} {Short M2 0 0 36}",
    ] {
        assert!(parse_markers(text).is_err(), "{:?} was accepted", text);
    }
}

#[test]
fn a_box_that_is_not_a_number_is_an_error() {
    for text in [
        "{Short M2 0 0 thirty-six 36 {net:a net:b}}",
        "{Short M2 0 0 36 36.5 {net:a net:b}}",
        "{Short M2 {} 0 36 36 {net:a net:b}}",
        "{Short M2 0 0 36 36 {net:a net:b}} {Short M3 x 0 36 36 {net:c}}",
    ] {
        assert!(parse_markers(text).is_err(), "{:?} was accepted", text);
    }
}

#[test]
fn unbalanced_braces_are_an_error() {
    assert!(parse_markers("{Short M2 0 0 36 36 {net:a net:b}").is_err());
}

// ============================================================================
// Start's marker or new
// ============================================================================

#[test]
fn the_same_marker_is_the_start_one() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    assert!(is_start_marker(&start[0].clone(), &start));
    assert!(new_markers(&start, &start).is_empty());
}

#[test]
fn another_type_at_the_same_place_is_new() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    let found = marker("Metal Spacing", "M2", [1000, 1000, 1100, 1036], &["net:a", "net:b"]);
    assert!(!is_start_marker(&found, &start));
}

#[test]
fn another_layer_at_the_same_place_is_new() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    let found = marker("Short", "M3", [1000, 1000, 1100, 1036], &["net:a", "net:b"]);
    assert!(!is_start_marker(&found, &start));
}

#[test]
fn other_sources_at_the_same_place_are_new() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    for sources in [&["net:a", "net:c"][..], &["net:a"][..], &["net:a", "net:b", "net:c"][..]] {
        let found = short([1000, 1000, 1100, 1036], sources);
        assert!(!is_start_marker(&found, &start), "{:?} was taken for the start's", sources);
    }
}

#[test]
fn sources_in_another_order_match() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    let found = short([1000, 1000, 1100, 1036], &["net:b", "net:a"]);
    assert!(is_start_marker(&found, &start));
}

#[test]
fn boxes_that_overlap_match() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    assert!(is_start_marker(&short([1050, 1018, 1150, 1054], &["net:a", "net:b"]), &start));
    assert!(is_start_marker(&short([1040, 1010, 1060, 1020], &["net:a", "net:b"]), &start));
}

#[test]
fn boxes_that_share_an_edge_or_a_corner_match() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    let touching = [
        [1100, 1000, 1200, 1036],
        [900, 1000, 1000, 1036],
        [1000, 1036, 1100, 1072],
        [1000, 964, 1100, 1000],
        [1100, 1036, 1200, 1072],
        [900, 964, 1000, 1000],
    ];
    for bbox in touching {
        assert!(is_start_marker(&short(bbox, &["net:a", "net:b"]), &start), "{:?} does not match", bbox);
    }
}

#[test]
fn boxes_one_dbu_apart_do_not_match() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    let apart = [
        [1101, 1000, 1201, 1036],
        [899, 1000, 999, 1036],
        [1000, 1037, 1100, 1073],
        [1000, 963, 1100, 999],
        [1101, 1037, 1201, 1073],
    ];
    for bbox in apart {
        assert!(!is_start_marker(&short(bbox, &["net:a", "net:b"]), &start), "{:?} matches", bbox);
    }
}

// The start has one short and the routed list one, so the counts are equal,
// but the shorts are between other nets in another place.
#[test]
fn a_short_between_other_nets_elsewhere_is_new_with_equal_counts() {
    let start = parsed("{Short M2 184320 97200 184356 97236 {net:net773 net:net819}}");
    let routed = parsed("{Short M2 61560 143100 61596 143136 {net:_00906_ net:clknet_leaf_30}}");
    assert_eq!(start.len(), routed.len());
    assert_eq!(new_markers(&routed, &start), vec![&routed[0]]);
}

#[test]
fn every_marker_is_new_where_the_start_has_none() {
    let routed = vec![
        short([1000, 1000, 1100, 1036], &["net:a", "net:b"]),
        marker("Cut Spacing", "V1", [2000, 2000, 2018, 2018], &["net:c"]),
    ];
    assert!(!is_start_marker(&routed[0], &[]));
    assert_eq!(new_markers(&routed, &[]), vec![&routed[0], &routed[1]]);
}

#[test]
fn two_markers_on_one_start_marker_are_both_the_start_ones() {
    let start = vec![short([1000, 1000, 1100, 1036], &["net:a", "net:b"])];
    let routed = vec![
        short([980, 1000, 1020, 1036], &["net:a", "net:b"]),
        short([1080, 1000, 1120, 1036], &["net:b", "net:a"]),
    ];
    assert!(new_markers(&routed, &start).is_empty());
}

#[test]
fn only_the_markers_not_matched_are_new() {
    let start = vec![
        short([1000, 1000, 1100, 1036], &["net:a", "net:b"]),
        marker("Cut Spacing", "V1", [5000, 5000, 5018, 5018], &["net:c"]),
    ];
    let routed = vec![
        short([9000, 9000, 9100, 9036], &["net:a", "net:b"]),
        short([1000, 1000, 1100, 1036], &["net:a", "net:b"]),
        marker("Cut Spacing", "V1", [5018, 5018, 5036, 5036], &["net:c"]),
        marker("Cut Spacing", "V2", [5000, 5000, 5018, 5018], &["net:c"]),
    ];
    assert_eq!(new_markers(&routed, &start), vec![&routed[0], &routed[3]]);
}

// ============================================================================
// Round back-off
// ============================================================================

// The edits of spec_drc_backoff/changes.tsv on the hold path of
// spec_backoff: h1 removed at (6480, 1080), rb1 inserted at (8640, 1350)
// and u1 swapped. Timing after the round equals the start's, so only the
// markers can revert anything.
fn route_reverts(start_markers: Vec<Marker>, violations: Vec<Marker>) -> Vec<(String, &'static str)> {
    let start = common::dump("spec_backoff");
    let mut library = common::spec_library();
    let widths: HashMap<String, i64> =
        start.instances.iter().map(|instance| (instance.master.clone(), instance.width)).collect();
    library.restrict_footprints(&widths);

    let list: ChangeList = changes::read(&common::case("spec_drc_backoff/changes.tsv"))
        .unwrap_or_else(|failure| panic!("{}", failure.message));
    let design = changes::dry_replay(&start, &library, &list).unwrap_or_else(|failure| panic!("{}", failure.message));
    let graph = Graph::build(&design, &library);

    // where each line's cell stands or stood
    let info: Vec<LineInfo> = list
        .lines
        .iter()
        .map(|line| {
            let at = match &line.edit {
                Edit::RemoveBuffer { inst, .. } => {
                    let removed = &start.instances[start.inst(inst).unwrap()];
                    Some((removed.x, removed.y))
                }
                Edit::InsertBuffer { x, y, .. } => Some((*x, *y)),
                _ => None,
            };
            LineInfo { at, ..LineInfo::default() }
        })
        .collect();

    // the same slack before and after
    let before_pins = ["din", "pb/A", "pb/Y", "u1/A", "u1/Y", "h1/A", "h1/Y", "u2/A", "u2/Y", "ob/A", "ob/Y", "dout"];
    let after_pins: Vec<&str> = ["din", "pb/A", "pb/Y", "u1/A", "u1/Y", "rb1/A", "rb1/Y", "u2/A", "u2/Y", "ob/A", "ob/Y", "dout"]
        .into_iter()
        .filter(|pin| design.find_pin(pin).is_some())
        .collect();
    let before: Vec<_> = common::scenes()
        .into_iter()
        .map(|scene| (scene, common::timing_of(&start, &[(&before_pins[..], "dout", 30.0, 8.0)], 20.0, 4.0)))
        .collect();
    let after: Vec<SceneTiming> = common::scenes()
        .iter()
        .map(|_| common::timing_of(&design, &[(&after_pins[..], "dout", 30.0, 8.0)], 20.0, 4.0))
        .collect();
    let floors = Floors::new(&before, 10.0, Guards { setup: 10.0, hold: 5.0 });

    let patterns = Patterns::default();
    let issues = RouteIssues { start_markers, violations, blocked: Vec::new() };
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
    plan.revert
        .iter()
        .map(|(index, decline)| (backoff::line_object(&list.lines[*index]), decline.reason))
        .collect()
}

// One short beside rb1 after the round, one short far off at the start.
#[test]
fn round_marker_not_the_start_one_reverts_the_nearest_edit() {
    let start_markers = vec![short([30000, 30000, 30036, 30036], &["net:net773", "net:net819"])];
    let violations = vec![short([8680, 1380, 8720, 1420], &["net:rn1", "net:n4"])];
    assert_eq!(
        route_reverts(start_markers, violations),
        vec![("rb1".to_string(), "backoff_route")]
    );
}

#[test]
fn round_marker_that_is_the_start_one_reverts_nothing() {
    let start_markers = vec![short([8700, 1380, 8740, 1420], &["net:dout", "net:n4"])];
    let violations = vec![short([8680, 1380, 8720, 1420], &["net:n4", "net:dout"])];
    let reverted = route_reverts(start_markers, violations);
    assert!(reverted.is_empty(), "{:?}", reverted);
}
