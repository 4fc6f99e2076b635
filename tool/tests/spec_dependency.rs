// ----------------------------------------------------------------------------
// spec_dependency.rs : reverting a tree group takes its dependents along
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashMap;

use reclaim::backoff::{self, LineInfo, Plan};
use reclaim::changes::{self, ChangeList};
use reclaim::model::{Design, Edit, EditLine, Library};
use reclaim::protect::Decline;

use common::change_list;

fn edits() -> (Design, Library) {
    let design = common::dump("edits");
    let mut library = common::spec_library();
    let widths: HashMap<String, i64> = design
        .instances
        .iter()
        .map(|instance| (instance.master.clone(), instance.width))
        .collect();
    library.restrict_footprints(&widths);
    (design, library)
}

fn names(line: &EditLine) -> Vec<String> {
    match &line.edit {
        Edit::Swap { inst, .. } | Edit::Resize { inst, .. } => vec![inst.clone()],
        Edit::RemoveBuffer { inst, kept_net, removed_net, .. } => {
            vec![inst.clone(), kept_net.clone(), removed_net.clone()]
        }
        Edit::InsertBuffer { inst, driving_net, new_net, loads, .. } => {
            let mut all = vec![inst.clone(), driving_net.clone(), new_net.clone()];
            all.extend(loads.iter().map(|load| load.split('/').next().unwrap().to_string()));
            all
        }
        Edit::Reroute { net } => vec![net.clone()],
    }
}

fn swap_of(list: &ChangeList, inst: &str) -> bool {
    list.lines
        .iter()
        .any(|line| matches!(&line.edit, Edit::Swap { inst: name, .. } if name == inst))
}

// ============================================================================
// The hazard itself
// ============================================================================

#[test]
fn tree_list_replays_before_any_revert() {
    let (start, library) = edits();
    let list = change_list("tree_dependency.changes");
    changes::dry_replay(&start, &library, &list).unwrap_or_else(|failure| panic!("{}", failure.message));
}

#[test]
fn dropping_the_group_alone_leaves_a_line_that_fails() {
    let (start, library) = edits();
    let list = change_list("tree_dependency.changes");
    let kept: Vec<EditLine> = list.lines.iter().filter(|line| line.group != 7).cloned().collect();
    let naive = ChangeList::new(list.header.clone(), kept);
    let failure = changes::dry_replay(&start, &library, &naive).expect_err("the swap of b2 cannot apply");
    assert_eq!(failure.code, reclaim::EXIT_REPLAY);
    assert!(failure.message.contains("b2"), "{}", failure.message);
}

// ============================================================================
// Rebuild after revert
// ============================================================================

#[test]
fn reverting_group_7_drops_the_later_swap_of_b2() {
    let (start, library) = edits();
    let list = change_list("tree_dependency.changes");
    let rebuilt = changes::rebuild(&start, &library, &list, &[0]);

    for line in &rebuilt.list.lines {
        assert_ne!(line.group, 7, "a line of the reverted group stayed: {:?}", line);
        let named = names(line);
        assert!(
            !named.iter().any(|name| name == "b2" || name == "rc_net7"),
            "a line names an object of the reverted group: {:?}",
            line
        );
    }
    assert!(swap_of(&rebuilt.list, "g2"), "the independent swap of g2 was lost");
    assert!(swap_of(&rebuilt.list, "s1"), "the independent swap of s1 was lost");
    assert_eq!(rebuilt.list.lines.len(), 2, "{:?}", rebuilt.list.lines);
    assert_eq!(rebuilt.list.header, list.header);

    let dropped: Vec<usize> = rebuilt.dropped.iter().map(|dropped| dropped.index).collect();
    assert!(dropped.contains(&4), "the swap of b2 is not reported as dropped: {:?}", dropped);
    assert!(!dropped.contains(&3) && !dropped.contains(&5), "{:?}", dropped);

    changes::dry_replay(&start, &library, &rebuilt.list)
        .unwrap_or_else(|failure| panic!("rebuilt list does not replay: {}", failure.message));
}

#[test]
fn reverting_one_line_of_a_group_reverts_the_whole_group() {
    let (start, library) = edits();
    let list = change_list("tree_dependency.changes");
    let rebuilt = changes::rebuild(&start, &library, &list, &[2]);
    assert!(rebuilt.list.lines.iter().all(|line| line.group != 7), "{:?}", rebuilt.list.lines);
    assert!(!swap_of(&rebuilt.list, "b2"));
    changes::dry_replay(&start, &library, &rebuilt.list)
        .unwrap_or_else(|failure| panic!("rebuilt list does not replay: {}", failure.message));
}

#[test]
fn reverting_an_unrelated_swap_keeps_the_tree() {
    let (start, library) = edits();
    let list = change_list("tree_dependency.changes");
    let rebuilt = changes::rebuild(&start, &library, &list, &[3]);
    assert_eq!(rebuilt.list.lines.iter().filter(|line| line.group == 7).count(), 3);
    assert!(swap_of(&rebuilt.list, "b2"));
    assert!(!swap_of(&rebuilt.list, "g2"));
    assert!(rebuilt.dropped.is_empty(), "{:?}", rebuilt.dropped);
    changes::dry_replay(&start, &library, &rebuilt.list)
        .unwrap_or_else(|failure| panic!("rebuilt list does not replay: {}", failure.message));
}

// ============================================================================
// Back-off declines the dependents
// ============================================================================

#[test]
fn back_off_declines_the_swap_with_reason_dependency() {
    let (start, library) = edits();
    let list = change_list("tree_dependency.changes");
    let info = vec![LineInfo::default(); list.lines.len()];
    let plan = Plan {
        revert: vec![(
            0,
            Decline::new("b2", "insert_buffer BUFx4_ASAP7_75t_SL", "backoff_setup")
                .at("func/slow", "s3/A below its bar floor".to_string()),
        )],
        ..Plan::default()
    };
    let revised = backoff::revise(&start, &library, &list, &info, &plan);

    assert!(!swap_of(&revised.list, "b2"));
    assert!(revised.list.lines.iter().all(|line| line.group != 7));
    assert_eq!(revised.info.len(), revised.list.lines.len());

    let reasons: Vec<(&str, &str)> = revised
        .declines
        .iter()
        .map(|decline| (decline.object.as_str(), decline.reason))
        .collect();
    assert!(reasons.contains(&("b2", "backoff_setup")), "{:?}", reasons);
    let dependent: Vec<&Decline> = revised
        .declines
        .iter()
        .filter(|decline| decline.reason == "dependency")
        .collect();
    assert!(
        dependent.iter().any(|decline| decline.object == "b2" && decline.option.contains("BUFx4_ASAP7_75t_R")),
        "no dependency decline for the swap of b2: {:?}",
        revised.declines
    );
    assert!(
        revised.declines.iter().all(|decline| decline.object != "g2" && decline.object != "s1"),
        "{:?}",
        revised.declines
    );

    changes::dry_replay(&start, &library, &revised.list)
        .unwrap_or_else(|failure| panic!("revised list does not replay: {}", failure.message));
}
