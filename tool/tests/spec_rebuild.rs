// ----------------------------------------------------------------------------
// spec_rebuild.rs : change list rebuilt with fresh expected state
// ----------------------------------------------------------------------------

mod common;

use std::collections::HashMap;

use reclaim::backoff::{self, LineInfo, Plan};
use reclaim::changes::{self, ChangeList};
use reclaim::model::{Design, Edit, Library};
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

fn net_of(design: &Design, pin: &str) -> String {
    let index = design.find_pin(pin).unwrap_or_else(|| panic!("no pin {}", pin));
    let net = design.net_of(index).unwrap_or_else(|| panic!("pin {} has no net", pin));
    design.nets[net].name.clone()
}

fn master_lines<'l>(list: &'l ChangeList, inst: &str) -> Vec<&'l Edit> {
    list.lines
        .iter()
        .map(|line| &line.edit)
        .filter(|edit| match edit {
            Edit::Swap { inst: name, .. } | Edit::Resize { inst: name, .. } => name == inst,
            _ => false,
        })
        .collect()
}

fn old_and_new(edit: &Edit) -> (String, String) {
    match edit {
        Edit::Swap { old, new, .. } | Edit::Resize { old, new, .. } => (old.clone(), new.clone()),
        other => panic!("not a master line: {:?}", other),
    }
}

fn replays(start: &Design, library: &Library, list: &ChangeList) -> Design {
    changes::dry_replay(start, library, list)
        .unwrap_or_else(|failure| panic!("rebuilt list does not replay: {}", failure.message))
}

// ============================================================================
// Hold chain n0, B1, n1, B2, n2
// ============================================================================

#[test]
fn hold_chain_list_replays_as_written() {
    let (start, library) = edits();
    let design = replays(&start, &library, &change_list("hold_chain.changes"));
    assert_eq!(net_of(&design, "g1/A"), "n0");
}

#[test]
fn stale_removal_of_b2_does_not_apply_alone() {
    let (start, library) = edits();
    let list = change_list("hold_chain.changes");
    let naive = ChangeList::new(list.header.clone(), list.lines[1..].to_vec());
    let failure = changes::dry_replay(&start, &library, &naive).expect_err("B2 expects n0 on its input");
    assert_eq!(failure.code, reclaim::EXIT_REPLAY);
}

#[test]
fn reverting_b1_restates_the_removal_of_b2_on_n1() {
    let (start, library) = edits();
    let list = change_list("hold_chain.changes");
    let rebuilt = changes::rebuild(&start, &library, &list, &[0]);

    let removals: Vec<&Edit> = rebuilt
        .list
        .lines
        .iter()
        .map(|line| &line.edit)
        .filter(|edit| matches!(edit, Edit::RemoveBuffer { .. }))
        .collect();
    assert_eq!(
        removals,
        vec![&Edit::RemoveBuffer {
            inst: "B2".into(),
            master: "BUFx2_ASAP7_75t_SL".into(),
            kept_net: "n1".into(),
            removed_net: "n2".into(),
        }]
    );
    assert_eq!(master_lines(&rebuilt.list, "g1").len(), 1);
    assert!(rebuilt.dropped.is_empty(), "{:?}", rebuilt.dropped);
    assert_eq!(rebuilt.kept, vec![1, 2]);

    let design = replays(&start, &library, &rebuilt.list);
    let b1 = design.inst("B1").unwrap();
    assert!(!design.is_removed_inst(b1), "B1 was restored");
    assert_eq!(net_of(&design, "B1/A"), "n0");
    assert_eq!(net_of(&design, "B1/Y"), "n1");
    assert_eq!(net_of(&design, "g1/A"), "n1");
}

#[test]
fn back_off_of_b1_keeps_b2_without_a_dependency_decline() {
    let (start, library) = edits();
    let list = change_list("hold_chain.changes");
    let info = vec![LineInfo::default(); list.lines.len()];
    let plan = Plan {
        revert: vec![(
            0,
            Decline::new("B1", "remove_buffer", "backoff_hold").at("test/fast", "g1/A".to_string()),
        )],
        ..Plan::default()
    };
    let revised = backoff::revise(&start, &library, &list, &info, &plan);
    assert!(
        revised.declines.iter().all(|decline| decline.object != "B2"),
        "{:?}",
        revised.declines
    );
    assert!(revised.declines.iter().any(|decline| decline.object == "B1" && decline.reason == "backoff_hold"));
    let removal = revised
        .list
        .lines
        .iter()
        .find(|line| matches!(&line.edit, Edit::RemoveBuffer { inst, .. } if inst == "B2"))
        .expect("the removal of B2 survives");
    assert!(matches!(&removal.edit, Edit::RemoveBuffer { kept_net, removed_net, .. } if kept_net == "n1" && removed_net == "n2"));
    replays(&start, &library, &revised.list);
}

#[test]
fn reverting_b2_keeps_b1_untouched() {
    let (start, library) = edits();
    let list = change_list("hold_chain.changes");
    let rebuilt = changes::rebuild(&start, &library, &list, &[1]);
    assert_eq!(rebuilt.list.lines[0], list.lines[0]);
    let design = replays(&start, &library, &rebuilt.list);
    assert_eq!(net_of(&design, "B2/A"), "n0");
    assert_eq!(net_of(&design, "g1/A"), "n2");
}

// ============================================================================
// A swap and a later resize of one cell
// ============================================================================

#[test]
fn one_master_line_per_instance_after_rebuild() {
    let (start, library) = edits();
    let list = change_list("swap_resize.changes");
    let rebuilt = changes::rebuild(&start, &library, &list, &[]);
    let lines = master_lines(&rebuilt.list, "k1");
    assert_eq!(lines.len(), 1, "k1 has {} master lines: {:?}", lines.len(), lines);
    assert_eq!(
        old_and_new(lines[0]),
        ("BUFx4_ASAP7_75t_SL".to_string(), "BUFx2_ASAP7_75t_L".to_string())
    );
    let design = replays(&start, &library, &rebuilt.list);
    let k1 = design.inst("k1").unwrap();
    assert_eq!(design.instances[k1].master, "BUFx2_ASAP7_75t_L");
}

#[test]
fn reverting_the_swap_leaves_a_list_that_replays() {
    let (start, library) = edits();
    let list = change_list("swap_resize.changes");
    let rebuilt = changes::rebuild(&start, &library, &list, &[0]);
    let lines = master_lines(&rebuilt.list, "k1");
    assert!(lines.len() <= 1, "k1 has {} master lines: {:?}", lines.len(), lines);
    for line in &lines {
        assert_eq!(old_and_new(line).0, "BUFx4_ASAP7_75t_SL", "{:?}", line);
    }
    assert_eq!(master_lines(&rebuilt.list, "g2").len(), 1, "the swap of g2 was lost");
    replays(&start, &library, &rebuilt.list);
}

#[test]
fn reverting_the_resize_keeps_the_swap() {
    let (start, library) = edits();
    let list = change_list("swap_resize.changes");
    let rebuilt = changes::rebuild(&start, &library, &list, &[2]);
    let lines = master_lines(&rebuilt.list, "k1");
    assert_eq!(lines.len(), 1, "{:?}", lines);
    assert_eq!(
        old_and_new(lines[0]),
        ("BUFx4_ASAP7_75t_SL".to_string(), "BUFx4_ASAP7_75t_L".to_string())
    );
    let design = replays(&start, &library, &rebuilt.list);
    let k1 = design.inst("k1").unwrap();
    assert_eq!(design.instances[k1].master, "BUFx4_ASAP7_75t_L");
}
