// ----------------------------------------------------------------------------
// spec_reroute_floor.rs : no reroute in the cone of a tight endpoint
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
// 20 ps, so every setup bar floor is 20 ps, and with the 10 ps guard an
// endpoint below 30 ps (less the 0.01 ps tolerance) is inside its guard.
// dx, ds, db and dl start at 150 ps. dt starts at 40 ps unless a case moves
// its path. dt's fan-in cone holds nI, nT, nB and nE, and no other net that
// an edit here reroutes. A smaller x or a faster s loads nT less, and the
// removal of b2 moves od's 0.475 fF and 0.04 fF of wire onto nT in place of
// b2's 0.550 fF, so no edit here slows dt's path and its spending floor
// declines none of them.

const GUARDS: &str = "[guard]\nsetup = 10\nhold  = 5\n";

// Keeps the repeaters out of the cell option tests.
const FROZEN_REPEATERS: &str = "[protect]\ninstances = [\"b1\", \"b2\", \"b4\"]\n";

const SCENES: [&str; 4] = ["func/slow", "func/fast", "test/slow", "test/fast"];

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

fn names(detail: &str, name: &str) -> bool {
    detail
        .split(|c: char| !(c.is_ascii_alphanumeric() || c == '_' || c == '/'))
        .any(|word| word == name)
}

// The row of `object` and `option` declined with reroute_floor, whose
// detail names one of `nets` and the endpoint dt, and whose scene is one of
// `scenes`, those where dt starts inside its guard.
fn check_declined(
    run: &Run,
    object: &str,
    option: &str,
    nets: &[&str],
    scenes: &[&str],
    problems: &mut Problems,
) {
    let rows = run.rows_of(object);
    let found = rows
        .iter()
        .find(|row| row.len() == 5 && row[1] == option && row[2] == "reroute_floor");
    let Some(row) = found else {
        return problems.check(false, || {
            format!("{}: {} {} is not declined reroute_floor: {:?}", run.name, object, option, rows)
        });
    };
    problems.check(nets.iter().any(|net| names(&row[4], net)), || {
        format!("{}: the detail of {} names none of the nets {:?}: {:?}", run.name, object, nets, row)
    });
    problems.check(names(&row[4], "dt"), || {
        format!("{}: the detail of {} does not name the endpoint dt: {:?}", run.name, object, row)
    });
    problems.check(scenes.contains(&row[3].as_str()), || {
        format!("{}: the scene of {} is not one of {:?}: {:?}", run.name, object, scenes, row)
    });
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

fn check_resize_declined(run: &Run, scenes: &[&str], problems: &mut Problems) {
    check_declined(run, "x", X_RESIZE, &["nT"], scenes, problems);
    problems.check(run.edits_of("resize", "x").is_empty(), || {
        format!("x's resize is delivered:\n{}", run.context())
    });
}

// ============================================================================
// Resize
// ============================================================================

// dt at 25 ps lies 5 ps below 30 ps in every scene. x's resize reroutes nT,
// whose driver t1/Y and load b1/A are in dt's fan-in cone.
#[test]
fn resize_on_a_net_toward_an_endpoint_inside_its_guard_is_declined() {
    let run = cell_options("resize_tight", "tight", "");
    let mut problems = Problems::default();
    check_resize_declined(&run, &SCENES, &mut problems);
    problems.finish();
}

// nT's pins start at 150 ps and lead to dt at 25 ps. The net's own slack is
// no defence, because later edits may spend any path of the cone down to
// dt's start slack.
#[test]
fn resize_on_a_net_with_slack_to_spare_in_the_cone_is_declined() {
    let run = cell_options("resize_spare", "spare", "");
    let mut problems = Problems::default();
    check_resize_declined(&run, &SCENES, &mut problems);
    problems.finish();
}

#[test]
fn same_resize_is_kept_above_the_reroute_floor() {
    let run = cell_options("resize_open", "open", "");
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// dt at exactly 30 ps is at its bar floor plus its guard, not below it.
#[test]
fn resize_at_exactly_the_reroute_floor_is_kept() {
    let run = cell_options("resize_edge", "edge", "");
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// dt at 29.98 ps lies more than 0.01 ps below 30 ps.
#[test]
fn resize_002_ps_under_the_reroute_floor_is_declined() {
    let run = cell_options("resize_under", "under", "");
    let mut problems = Problems::default();
    check_resize_declined(&run, &SCENES, &mut problems);
    problems.finish();
}

// dt at 29.99 ps lies no more than 0.01 ps below 30 ps, so it is not inside
// its guard.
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
// removed nets (nT and nB) are both in dt's fan-in cone, b2's kept net nT
// is and its removed net nD is not, and b4's nets lead to dl alone.
#[test]
fn buffer_removal_toward_an_endpoint_inside_its_guard_is_declined() {
    let run = run("remove_tight", "tight", false, GUARDS);
    let mut problems = Problems::default();
    check_declined(&run, "b1", "remove_buffer", &["nT", "nB"], &SCENES, &mut problems);
    check_declined(&run, "b2", "remove_buffer", &["nT"], &SCENES, &mut problems);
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

// A rebuilt tree of t1/Y removes b1 or b2 and so reroutes nT. Any buffer
// that it inserts has nT or a net of its own as driving net, so no tree
// here inserts without rerouting nT as well.
#[test]
fn tree_rebuild_toward_an_endpoint_inside_its_guard_is_declined() {
    let run = run("tree_tight", "tight", true, GUARDS);
    let mut problems = Problems::default();
    for inst in ["b1", "b2"] {
        problems.check(run.edits_of("remove_buffer", inst).is_empty(), || {
            format!("{} is removed:\n{}", inst, run.context())
        });
    }
    problems.check(run.edits().iter().all(|fields| fields[0] != "insert_buffer"), || {
        format!("a buffer is inserted:\n{}", run.context())
    });
    check_declined(&run, "t1/Y", "rebuild_tree", &["nT", "nB"], &SCENES, &mut problems);
    problems.finish();
}

// ============================================================================
// Endpoints outside their guard
// ============================================================================

// dt stays at 40 ps while nT's pins start at 22 ps, 8 ps below dt's bar
// floor plus guard. Only an endpoint's own start slack closes its cone, and
// no endpoint is inside its guard.
#[test]
fn low_slack_on_a_net_toward_an_endpoint_outside_its_guard_is_not_declined() {
    let run = cell_options("resize_low", "low", "");
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// dx's own setup guard at func/slow is 25 ps, which puts its bar floor plus
// guard at 45 ps, above nT's 40 ps. dx at 150 ps and dt at 40 ps both lie
// outside their guards, so x's resize is kept.
#[test]
fn net_below_a_guard_of_an_endpoint_outside_it_is_not_declined() {
    let run = cell_options("guard_downstream", "open", &noise_file("dx_guard_25.tsv"));
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// ============================================================================
// Hold pads
// ============================================================================

// dx starts at 4 ps hold at test/fast, inside its 5 ps hold guard. Its pad
// is x's slower size, since t1 has no setup headroom and ox is a port
// buffer, and the resize reroutes nT in dt's fan-in cone. Hold pads are
// exempt, so the pad is delivered, where the same resize as a cell option
// is declined (resize_on_a_net_toward_an_endpoint_inside_its_guard_is_declined).
#[test]
fn hold_pad_in_the_cone_of_an_endpoint_inside_its_guard_is_not_declined() {
    let run = cell_options("pad_tight", "pad", "");
    let mut problems = Problems::default();
    let lines = run.edits_of("resize", "x");
    problems.check(
        lines.len() == 1 && lines[0][4] == "INVx2_ASAP7_75t_R",
        || format!("x's pad is not delivered:\n{}", run.context()),
    );
    let pad_rows: Vec<Vec<String>> = run
        .declined()
        .into_iter()
        .filter(|row| row[1].ends_with("for dx") || (row[0] == "dx" && row[1] == "pad"))
        .collect();
    problems.check(pad_rows.is_empty(), || format!("dx's pad is declined: {:?}", pad_rows));
    problems.finish();
}

// ============================================================================
// Guards and scenes
// ============================================================================

// dt's own setup guard at func/slow is raised to 25 ps, so there it lies
// 5 ps below its bar floor plus guard (45 ps). With the common 10 ps guard
// the same resize is kept (same_resize_is_kept_above_the_reroute_floor).
#[test]
fn endpoint_own_guard_sets_its_reroute_floor() {
    let run = cell_options("guard_raised", "open", &noise_file("dt_guard_25.tsv"));
    let mut problems = Problems::default();
    check_resize_declined(&run, &["func/slow"], &mut problems);
    problems.finish();
}

// A common setup guard of 25 ps puts dt at 40 ps inside its guard in every
// scene.
#[test]
fn common_setup_guard_sets_the_reroute_floor() {
    let guards = format!("[guard]\nsetup = 25\nhold  = 5\n\n{}", FROZEN_REPEATERS);
    let run = run("guard_common", "open", false, &guards);
    let mut problems = Problems::default();
    check_resize_declined(&run, &SCENES, &mut problems);
    problems.finish();
}

// A guard of exactly 20 ps puts dt's bar floor plus guard at its 40 ps start.
#[test]
fn endpoint_own_guard_reaching_its_slack_exactly_keeps_the_resize() {
    let run = cell_options("guard_edge", "open", &noise_file("dt_guard_20.tsv"));
    let mut problems = Problems::default();
    check_resize_kept(&run, &mut problems);
    problems.finish();
}

// dt is inside its guard at test/fast only, which closes nT and names that
// scene.
#[test]
fn endpoint_inside_its_guard_in_one_scene_is_enough() {
    let run = cell_options("one_scene", "one_scene", "");
    let mut problems = Problems::default();
    check_resize_declined(&run, &["test/fast"], &mut problems);
    problems.finish();
}

// In each scene dt lies 10 ps above its own bar floor plus guard, although
// its least slack (25 ps at func/slow) lies below its highest bar floor plus
// guard (30 ps elsewhere).
#[test]
fn guard_takes_slack_and_floor_from_the_same_scene() {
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
