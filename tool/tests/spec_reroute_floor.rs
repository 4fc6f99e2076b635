// ----------------------------------------------------------------------------
// spec_reroute_floor.rs : no reroute on the paths of a tight endpoint
// ----------------------------------------------------------------------------

mod common;

use std::path::{Path, PathBuf};

use common::{case, cases, edit_rows, read, reclaim, scratch, write, Exit, Problems};

// The block of tests/cases/spec/spec_reroute_floor/block, timed by the
// scripted stand-in sessions:
//
//   in_t, pt, nI, t1, nT, b1, nB, t2, nE, ot, dt    worst path of dt
//   nT, x (INVx4_R), nX, ox, dx                       resize only
//   nT, s (INVx2_SL), nS, os, ds                      swaps only
//   nT, b2 (BUFx4_SL), nD, od, db                     repeater on nT
//   in_l, pl, nL, b4, nM, u, nN, ol, dl               repeater off dt's paths
//   in_w, pw, nW, ow, dw                              WNS of every scene
//
// pt, ot, ox, os, od, pl, ol, pw and ow are port buffers. dw starts at
// 20 ps, so every setup bar floor is 20 ps, and with the 10 ps guard every
// reroute floor is 30 ps. dx, ds, db and dl start at 150 ps. dt starts at
// 40 ps unless a case moves its path. A smaller x or a faster s loads nT
// less, and the removal of b2 moves od's 0.475 fF and 0.04 fF of wire onto
// nT in place of b2's 0.550 fF, so no edit here slows dt's path and its
// spending floor declines none of them.

const GUARDS: &str = "[guard]\nsetup = 10\nhold  = 5\n";

// Keeps the repeaters out of the cell option tests.
const FROZEN_REPEATERS: &str = "[protect]\ninstances = [\"b1\", \"b2\", \"b4\"]\n";

// Pins of nT on dt's worst path, whose room is negative while dt is inside
// its guard. x/A, s/A and b2/A lead to dx, ds and db only.
const TIGHT_NT: [&str; 2] = ["t1/Y", "b1/A"];
const TIGHT_NB: [&str; 2] = ["b1/Y", "t2/A"];

const X_RESIZE: &str = "resize INVx2_ASAP7_75t_R";

// ============================================================================
// Runs
// ============================================================================

struct Run {
    name: String,
    output: PathBuf,
    exit: Exit,
}

fn block() -> PathBuf {
    case("spec_reroute_floor/block")
}

fn settings(output: &Path, trees: bool, extra: &str) -> String {
    let block = block();
    let lib = cases().join("lib");
    let own = case("spec_reroute_floor/lib");
    format!(
        r#"[design]
odb     = "{block}/start.odb"
netlist = "{block}/rr.v"

[corner.slow]
liberty = ["{lib}/spec_ss.lib", "{own}/rr_ss.lib"]
spef    = "{block}/slow.spef"

[corner.fast]
liberty = ["{lib}/spec_ff.lib", "{own}/rr_ff.lib"]
spef    = "{block}/fast.spef"

[corner.typical]
liberty = ["{lib}/spec_tt.lib", "{own}/rr_tt.lib"]

[[mode]]
name = "func"
sdc  = "{block}/func.sdc"

[[mode]]
name = "test"
sdc  = "{block}/test.sdc"

[library]
fill = ["FILLER*"]
tap  = ["TAPCELL*"]

[extract]
rules = "{block}/rcx.rules"

[route]
threads = 1

[run]
output   = "{output}"
openroad = "{openroad}"
timeout  = 60
rounds   = 1
trees    = {trees}

{extra}"#,
        block = block.display(),
        lib = lib.display(),
        own = own.display(),
        output = output.display(),
        openroad = case("spec_fallback/standin/openroad").display(),
        trees = trees,
        extra = extra,
    )
}

// Runs the block on the rules of `case_folder`; `extra` adds settings tables.
fn run(name: &str, case_folder: &str, trees: bool, extra: &str) -> Run {
    let folder = scratch(&format!("reroute_floor_{}", name));
    let output = folder.join("out");
    let path = folder.join("settings.toml");
    write(&path, &settings(&output, trees, extra));
    let exit = reclaim(
        &["run", &path.to_string_lossy()],
        &[
            ("STANDIN_DESIGN", &block().to_string_lossy()),
            ("STANDIN_CASE", &case(&format!("spec_reroute_floor/{}", case_folder)).to_string_lossy()),
            ("STANDIN_LOG", &folder.join("sessions.log").to_string_lossy()),
        ],
        &[],
    );
    assert_eq!(exit.code, 0, "{}: {}", name, exit.text());
    Run {
        name: name.to_string(),
        output,
        exit,
    }
}

// `guard` adds keys to the [guard] table.
fn cell_options(name: &str, case_folder: &str, guard: &str) -> Run {
    run(name, case_folder, false, &format!("{}{}\n{}", GUARDS, guard, FROZEN_REPEATERS))
}

fn noise_file(name: &str) -> String {
    format!(
        "endpoint_noise = \"{}\"\n",
        case(&format!("spec_reroute_floor/{}", name)).display()
    )
}

impl Run {
    // declined.tsv rows as object, option, reason, scene, detail
    fn declined(&self) -> Vec<Vec<String>> {
        let text = read(&self.output.join("declined.tsv"));
        let mut lines = text.lines();
        assert_eq!(
            lines.next().map(|line| line.split('\t').collect::<Vec<_>>()),
            Some(vec!["object", "option", "reason", "scene", "detail"]),
            "{}: declined.tsv has another header",
            self.name
        );
        lines.map(|line| line.split('\t').map(str::to_string).collect()).collect()
    }

    fn rows_of(&self, object: &str) -> Vec<Vec<String>> {
        self.declined().into_iter().filter(|row| row[0] == object).collect()
    }

    fn reroute_floor_rows(&self) -> Vec<Vec<String>> {
        self.declined()
            .into_iter()
            .filter(|row| row.get(2).map(String::as_str) == Some("reroute_floor"))
            .collect()
    }

    fn edits(&self) -> Vec<Vec<String>> {
        edit_rows(&read(&self.output.join("changes.tsv")))
    }

    fn edits_of(&self, kind: &str, inst: &str) -> Vec<Vec<String>> {
        self.edits()
            .into_iter()
            .filter(|fields| fields[0] == kind && fields[2] == inst)
            .collect()
    }

    fn summary(&self) -> serde_json::Value {
        serde_json::from_str(&read(&self.output.join("summary.json"))).expect("summary.json is JSON")
    }

    fn context(&self) -> String {
        format!(
            "{}\ndeclined:\n{}\nchanges:\n{}\nstderr:\n{}",
            self.name,
            read(&self.output.join("declined.tsv")),
            read(&self.output.join("changes.tsv")),
            self.exit.stderr
        )
    }
}

fn names_any(detail: &str, pins: &[&str]) -> bool {
    pins.iter().any(|pin| detail.contains(pin))
}

// The row of `object` and `option` declined with reroute_floor, whose detail
// names one of `pins`.
fn check_declined(run: &Run, object: &str, option: &str, pins: &[&str], problems: &mut Problems) {
    let rows = run.rows_of(object);
    let found = rows
        .iter()
        .find(|row| row.len() == 5 && row[1] == option && row[2] == "reroute_floor");
    match found {
        None => problems.check(false, || {
            format!("{}: {} {} is not declined reroute_floor: {:?}", run.name, object, option, rows)
        }),
        Some(row) => problems.check(names_any(&row[4], pins), || {
            format!("{}: the detail of {} names none of {:?}: {:?}", run.name, object, pins, row)
        }),
    }
}

fn check_resize_kept(run: &Run, problems: &mut Problems) {
    let lines = run.edits_of("resize", "x");
    problems.check(
        lines.len() == 1 && lines[0][4] == "INVx2_ASAP7_75t_R",
        || format!("x's resize is not delivered:\n{}", run.context()),
    );
    problems.check(run.reroute_floor_rows().is_empty(), || {
        format!("reroute_floor rows where no endpoint is inside its guard:\n{}", run.context())
    });
}

// ============================================================================
// Resize
// ============================================================================

// dt at 25 ps: x's resize reroutes nT, whose driver t1/Y and load b1/A have
// 25 - 30 = -5 ps of room.
#[test]
fn resize_on_a_net_toward_an_endpoint_inside_its_guard_is_declined() {
    let run = cell_options("resize_tight", "tight", "");
    let mut problems = Problems::default();
    check_declined(&run, "x", X_RESIZE, &TIGHT_NT, &mut problems);
    problems.check(run.edits_of("resize", "x").is_empty(), || {
        format!("x's resize is delivered:\n{}", run.context())
    });
    problems.finish();
}

#[test]
fn same_resize_is_kept_above_the_reroute_floor() {
    let run = cell_options("resize_open", "open", "");
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// dt at exactly 30 ps leaves a room of zero, which is not below zero.
#[test]
fn resize_at_exactly_the_reroute_floor_is_kept() {
    let run = cell_options("resize_edge", "edge", "");
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

#[test]
fn resize_002_ps_under_the_reroute_floor_is_declined() {
    let run = cell_options("resize_under", "under", "");
    let mut problems = Problems::default();
    check_declined(&run, "x", X_RESIZE, &TIGHT_NT, &mut problems);
    problems.check(run.edits_of("resize", "x").is_empty(), || {
        format!("x's resize is delivered:\n{}", run.context())
    });
    problems.finish();
}

// A slack within 0.01 ps of a floor meets it, so dt at 29.99 ps is taken to
// meet its reroute floor.
#[test]
fn resize_within_the_tolerance_of_the_reroute_floor_is_kept() {
    let run = cell_options("resize_tolerance", "tolerance", "");
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// ============================================================================
// Swap
// ============================================================================

// s's swaps reroute nothing, so they stay open on dt's path.
#[test]
fn swap_on_a_net_toward_an_endpoint_inside_its_guard_is_not_declined() {
    let run = cell_options("swap_tight", "tight", "");
    let mut problems = Problems::default();
    let reroute: Vec<Vec<String>> = run
        .rows_of("s")
        .into_iter()
        .filter(|row| row[2] == "reroute_floor")
        .collect();
    problems.check(reroute.is_empty(), || format!("s is declined reroute_floor: {:?}", reroute));
    let swaps = run.edits_of("swap", "s");
    problems.check(swaps.len() == 1, || format!("s takes no swap:\n{}", run.context()));
    problems.finish();
}

// ============================================================================
// Buffer removal
// ============================================================================

// With run.trees = false each repeater is removed alone. b1's kept and
// removed nets are both on dt's worst path, b2's kept net nT is, and b4's
// nets lead to dl alone.
#[test]
fn buffer_removal_toward_an_endpoint_inside_its_guard_is_declined() {
    let run = run("remove_tight", "tight", false, GUARDS);
    let mut problems = Problems::default();
    let on_path: Vec<&str> = TIGHT_NT.iter().chain(TIGHT_NB.iter()).copied().collect();
    check_declined(&run, "b1", "remove_buffer", &on_path, &mut problems);
    check_declined(&run, "b2", "remove_buffer", &TIGHT_NT, &mut problems);
    for inst in ["b1", "b2"] {
        problems.check(run.edits_of("remove_buffer", inst).is_empty(), || {
            format!("{} is removed:\n{}", inst, run.context())
        });
    }
    problems.check(run.edits_of("remove_buffer", "b4").len() == 1, || {
        format!("b4, off every tight path, is not removed:\n{}", run.context())
    });
    problems.check(run.rows_of("b4").iter().all(|row| row[2] != "reroute_floor"), || {
        format!("b4 is declined reroute_floor: {:?}", run.rows_of("b4"))
    });
    problems.finish();
}

#[test]
fn buffer_removal_above_the_reroute_floor_is_not_declined() {
    let run = run("remove_open", "open", false, GUARDS);
    let mut problems = Problems::default();
    problems.check(run.reroute_floor_rows().is_empty(), || {
        format!("reroute_floor rows where no endpoint is inside its guard:\n{}", run.context())
    });
    for inst in ["b1", "b2", "b4"] {
        problems.check(run.edits_of("remove_buffer", inst).len() == 1, || {
            format!("{} is not removed:\n{}", inst, run.context())
        });
    }
    problems.finish();
}

// A rebuilt tree of t1/Y removes b1 or b2 and so reroutes nT.
#[test]
fn tree_rebuild_toward_an_endpoint_inside_its_guard_is_declined() {
    let run = run("tree_tight", "tight", true, GUARDS);
    let mut problems = Problems::default();
    let on_path: Vec<&str> = TIGHT_NT.iter().chain(TIGHT_NB.iter()).copied().collect();
    for inst in ["b1", "b2"] {
        problems.check(run.edits_of("remove_buffer", inst).is_empty(), || {
            format!("{} is removed:\n{}", inst, run.context())
        });
    }
    check_declined(&run, "t1/Y", "rebuild_tree", &on_path, &mut problems);
    problems.finish();
}

// ============================================================================
// Guards and scenes
// ============================================================================

// dt's own setup guard at func/slow is raised to 25 ps, so its reroute floor
// there is 45 ps, above its 40 ps start; with the common 10 ps guard the
// same resize is kept (same_resize_is_kept_above_the_reroute_floor).
#[test]
fn endpoint_own_guard_sets_its_reroute_floor() {
    let run = cell_options("guard_raised", "open", &noise_file("dt_guard_25.tsv"));
    let mut problems = Problems::default();
    check_declined(&run, "x", X_RESIZE, &TIGHT_NT, &mut problems);
    problems.check(run.edits_of("resize", "x").is_empty(), || {
        format!("x's resize is delivered:\n{}", run.context())
    });
    let scenes: Vec<String> = run.reroute_floor_rows().iter().map(|row| row[3].clone()).collect();
    problems.check(scenes.iter().all(|scene| scene == "func/slow" || scene == "-"), || {
        format!("a reroute_floor row names a scene other than func/slow: {:?}", scenes)
    });
    problems.finish();
}

// A common setup guard of 25 ps puts every reroute floor at 45 ps, so dt at
// 40 ps lies inside it.
#[test]
fn common_setup_guard_sets_the_reroute_floor() {
    let guards = format!("[guard]\nsetup = 25\nhold  = 5\n\n{}", FROZEN_REPEATERS);
    let run = run("guard_common", "open", false, &guards);
    let mut problems = Problems::default();
    check_declined(&run, "x", X_RESIZE, &TIGHT_NT, &mut problems);
    problems.check(run.edits_of("resize", "x").is_empty(), || {
        format!("x's resize is delivered:\n{}", run.context())
    });
    problems.finish();
}

// A guard of exactly 20 ps puts dt's reroute floor at its 40 ps start.
#[test]
fn endpoint_own_guard_reaching_its_slack_exactly_keeps_the_resize() {
    let run = cell_options("guard_edge", "open", &noise_file("dt_guard_20.tsv"));
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// dt is inside its guard at test/fast only, so x's least room over the
// scenes is -5 ps there.
#[test]
fn reroute_room_is_least_over_the_scenes() {
    let run = cell_options("one_scene", "one_scene", "");
    let mut problems = Problems::default();
    check_declined(&run, "x", X_RESIZE, &TIGHT_NT, &mut problems);
    problems.check(run.edits_of("resize", "x").is_empty(), || {
        format!("x's resize is delivered:\n{}", run.context())
    });
    let scenes: Vec<String> = run.reroute_floor_rows().iter().map(|row| row[3].clone()).collect();
    problems.check(scenes.iter().all(|scene| scene == "test/fast" || scene == "-"), || {
        format!("a reroute_floor row names a scene other than test/fast: {:?}", scenes)
    });
    problems.finish();
}

// Each scene's room is its own slack less its own floors: 10 ps in every
// scene, although dt's least slack (25 ps at func/slow) lies below its
// highest reroute floor (30 ps elsewhere).
#[test]
fn reroute_room_takes_slack_and_floor_from_the_same_scene() {
    let run = cell_options("mixed_scenes", "mixed_scenes", "");
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// ============================================================================
// Summary
// ============================================================================

#[test]
fn summary_counts_the_reroute_floor_declines() {
    let run = run("summary_tight", "tight", false, GUARDS);
    let rows = run.reroute_floor_rows().len();
    assert!(rows >= 2, "fewer reroute_floor rows than b1 and b2:\n{}", run.context());
    let counted = run.summary()["declines"]["reroute_floor"].clone();
    assert_eq!(counted, serde_json::json!(rows), "declines.reroute_floor against {} rows", rows);
}
