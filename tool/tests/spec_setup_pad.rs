// ----------------------------------------------------------------------------
// spec_setup_pad.rs : setup pads by faster swaps before routing
// ----------------------------------------------------------------------------

// Faults each test is built to catch:
//
//   endpoint_under_its_pad_gets_a_faster_swap_before_the_first_route
//       step skipped or run after the first route; a slower or cross-footprint
//       swap taken as the pad; a pad that stops short of B + P; the pad
//       declined reroute_floor; setup pads ordered after the cell options
//   zero_pad_changes_nothing
//       pads made with P = 0, or a default other than 0, which changes the
//       list or the declines; setup_pads missing or not zero
//   padded_cell_is_offered_no_cell_option
//       cell options or a later swap given to a padded cell, which gives the
//       pad back or leaves two lines for one instance
//   padded_endpoint_keeps_b_plus_p_as_its_floor
//       the setup spending floor not raised after the batch, so a cell option
//       takes the endpoint back below B + P
//   guard_below_the_pad_spends_no_endpoint_below_b_plus_p
//       floors raised only for the endpoints under their pad, so a guard
//       smaller than P lets a step spend below B + P
//   endpoint_without_a_faster_sibling_is_declined_setup_pad
//       no setup_pad row for an endpoint on SL cells or port buffers; a
//       scene other than that of the largest need; a detail without the
//       shortfall; the run stopped by the decline
//   frozen_cells_are_no_pad
//       dont_touch cells swapped as pads
//   pad_takes_no_dont_use_master
//       a pad to a master on the dont_use list
//   pad_that_breaks_a_hold_floor_is_declined
//       the batch not checking hold floors for pads; a declined pad kept or
//       offered again; the endpoint given no setup_pad row once no candidate
//       is left
//   endpoint_takes_at_most_eight_pad_swaps
//       no limit on the pad swaps of one endpoint, or a limit off by one;
//       no setup_pad row once the limit is met
//   hold_pads_come_first_and_keep_their_cells
//       setup pads run ahead of the hold pads, whose setup headroom the
//       raised floors then take; a cell that a hold pad changed swapped
//       back as a setup pad
//   pad_is_read_again_before_each_batch
//       the need taken once at the start of the step, so one pad that falls
//       short is the last; a padded cell offered again ahead of a cheaper one
//   endpoint_at_the_tolerance_is_not_under_its_pad
//   endpoint_past_the_tolerance_is_under_its_pad
//       the 0.01 ps tolerance left out of, or added twice to, the test
//       S < B + P - 0.01
//   summary_counts_the_pads
//       setup_pads missing from summary.json; pairs counted per endpoint
//       rather than per scene; reached, lines or leakage wrong
//   negative_pad_is_refused
//   pad_that_is_no_number_is_refused
//       a negative or mistyped guard.setup_pad accepted, an error that does
//       not name the key and its line, or an output folder left behind

mod common;

use std::path::{Path, PathBuf};

use common::{case, cases, settings_text, cell_block, edit_rows, names_line, read, reclaim, scratch, write, Exit};

// The block of tests/cases/spec/spec_setup_pad/block, timed by the scripted
// stand-in sessions:
//
//   in_p, pp, nP0, a1 (INVx2_R), nP1, a2 (INVx2_R), nP2, a3 (INVx2_SL),
//   nP3, op, dp                                     worst path of dp
//   nP1, oq, dq and nP2, oe, de                     side outputs at 150 ps
//   in_s, ps, nS0, s1 (INVx2_SL), nS1, os, ds       SL cells only
//   in_w, pw, nW, ow, dw                            WNS of every scene
//   in_c, pc, nC0, c1 (INVx2_SL), nC1, oc, dc       slack to spare
//
// pp, oq, oe, op, ps, os, pw, ow, pc and oc are port buffers. dw starts at
// 20 ps, so every setup bar floor B is 20 ps, and with a 2 ps pad B + P is
// 22 ps. dp starts at 21 ps and ds at 21.4 ps, and the cases move them. Each
// inverter also drives a port buffer, so none of them forms an inverter
// pair and no step removes it. Hold is 60 ps everywhere unless a case
// moves it.
//
// The chain block of tests/cases/spec/spec_setup_pad/chain has dp's path
// through five INVx2_R cells, k1 to k5, each also driving a port buffer, and
// dw as its WNS endpoint at 20 ps.

const SCENES: [&str; 4] = ["func/slow", "func/fast", "test/slow", "test/fast"];

const GUARDS: &str = "[guard]\nsetup = 10\nhold  = 5\n";
const PADDED: &str = "[guard]\nsetup     = 10\nhold      = 5\nsetup_pad = 2\n";

const TARGET: f64 = 22.0;
const TOLERANCE: f64 = 0.01;

// ============================================================================
// Runs
// ============================================================================

struct Run {
    name: String,
    output: PathBuf,
    exit: Exit,
}

// The block folder and its netlist: the main block or the chain.
fn design(chain: bool) -> (PathBuf, &'static str) {
    if chain {
        (case("spec_setup_pad/chain"), "chain.v")
    } else {
        (case("spec_setup_pad/block"), "sp.v")
    }
}

fn settings(output: &Path, chain: bool, extra: &str) -> String {
    let (block, netlist) = design(chain);
    settings_text(&block, netlist, false, output, 1, extra)
}

fn start(name: &str, chain: bool, case_folder: &str, extra: &str) -> (PathBuf, PathBuf, Exit) {
    let folder = scratch(&format!("setup_pad_{}", name));
    let output = folder.join("out");
    let path = folder.join("settings.toml");
    write(&path, &settings(&output, chain, extra));
    let exit = reclaim(
        &["run", &path.to_string_lossy()],
        &[
            ("STANDIN_DESIGN", &design(chain).0.to_string_lossy()),
            ("STANDIN_CASE", &case(&format!("spec_setup_pad/{}", case_folder)).to_string_lossy()),
            ("STANDIN_LOG", &folder.join("sessions.log").to_string_lossy()),
        ],
        &[],
    );
    (folder, output, exit)
}

// Runs the block on the rules of `case_folder`; `extra` adds settings tables.
fn run(name: &str, case_folder: &str, extra: &str) -> Run {
    run_on(name, false, case_folder, extra)
}

fn run_on(name: &str, chain: bool, case_folder: &str, extra: &str) -> Run {
    let (_, output, exit) = start(name, chain, case_folder, extra);
    assert_eq!(exit.code, 0, "{}: {}", name, exit.text());
    Run {
        name: name.to_string(),
        output,
        exit,
    }
}

impl Run {
    fn file(&self, relative: &str) -> String {
        read(&self.output.join(relative))
    }

    // declined.tsv rows as object, option, reason, scene, detail
    fn declined(&self) -> Vec<Vec<String>> {
        let text = self.file("declined.tsv");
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

    fn round(&self) -> Vec<Vec<String>> {
        edit_rows(&self.file("rounds/round_1/changes.tsv"))
    }

    fn delivered(&self) -> Vec<Vec<String>> {
        edit_rows(&self.file("changes.tsv"))
    }

    fn summary(&self) -> serde_json::Value {
        serde_json::from_str(&self.file("summary.json")).expect("summary.json is JSON")
    }

    // Setup slack of an endpoint in the first round's timing of a scene.
    fn round_slack(&self, endpoint: &str, scene: &str, column: usize) -> f64 {
        let file = format!("rounds/round_1/endpoints_eco_{}.tsv", scene.replace('/', "_"));
        self.file(&file)
            .lines()
            .find(|line| line.starts_with(&format!("{}\t", endpoint)))
            .and_then(|line| line.split('\t').nth(column))
            .and_then(|value| value.parse().ok())
            .unwrap_or_else(|| panic!("{}: {} not in {}", self.name, endpoint, file))
    }

    fn context(&self) -> String {
        format!(
            "{}\nround 1:\n{}\ndeclined:\n{}\nstderr:\n{}",
            self.name,
            self.file("rounds/round_1/changes.tsv"),
            self.file("declined.tsv"),
            self.exit.stderr
        )
    }
}

// ============================================================================
// Masters and lines
// ============================================================================

// Vt rank, fastest first, and the master name without its Vt suffix.
fn vt_rank(master: &str) -> i32 {
    match master.rsplit('_').next() {
        Some("SL") => 0,
        Some("L") => 1,
        Some("R") => 2,
        _ => panic!("{} has no Vt suffix", master),
    }
}

fn footprint(master: &str) -> &str {
    master.rsplit_once('_').map(|(base, _)| base).unwrap_or(master)
}

fn is_faster_swap(fields: &[String]) -> bool {
    fields[0] == "swap"
        && footprint(&fields[3]) == footprint(&fields[4])
        && vt_rank(&fields[4]) < vt_rank(&fields[3])
}

fn is_slower_swap(fields: &[String]) -> bool {
    fields[0] == "swap" && vt_rank(&fields[4]) > vt_rank(&fields[3])
}

fn lines_of(lines: &[Vec<String>], inst: &str) -> Vec<Vec<String>> {
    lines.iter().filter(|fields| fields.get(2).map(String::as_str) == Some(inst)).cloned().collect()
}

// Numbers written in a free-text detail.
fn numbers(detail: &str) -> Vec<f64> {
    detail
        .split(|c: char| !(c.is_ascii_digit() || c == '.' || c == '-'))
        .filter_map(|word| word.trim_matches('.').parse().ok())
        .collect()
}

fn names(detail: &str, name: &str) -> bool {
    detail
        .split(|c: char| !(c.is_ascii_alphanumeric() || c == '_' || c == '/'))
        .any(|word| word == name)
}

fn gives(detail: &str, value: f64) -> bool {
    numbers(detail).iter().any(|number| (number - value).abs() <= TOLERANCE + 1e-6)
}

// TT leakage of a master from the cell_leakage_power of the test Liberty, nW.
fn tt_leakage(master: &str) -> f64 {
    let text = read(&cases().join("lib/spec_tt.lib"));
    cell_block(&text, master)
        .split("cell_leakage_power :")
        .nth(1)
        .and_then(|tail| tail.split(';').next())
        .and_then(|value| value.trim().parse().ok())
        .unwrap_or_else(|| panic!("{} has no cell_leakage_power", master))
}

// The one pad line of the first round, on a1 or a2.
fn the_pad(run: &Run) -> Vec<String> {
    let pads: Vec<Vec<String>> = run.round().into_iter().filter(|fields| is_faster_swap(fields)).collect();
    assert!(pads.len() == 1, "{}: not one faster swap in the first round:\n{}", run.name, run.context());
    pads[0].clone()
}

// ============================================================================
// Pads
// ============================================================================

// dp at 21 ps needs 1 ps. A faster swap of a1 or a2 is on its worst path,
// and L adds the least leakage per ps of gain. dp lies inside its 10 ps
// setup guard, whose reroute rule leaves swaps open.
#[test]
fn endpoint_under_its_pad_gets_a_faster_swap_before_the_first_route() {
    let run = run("reach", "reach", PADDED);
    let pad = the_pad(&run);
    assert!(
        (pad[2] == "a1" || pad[2] == "a2")
            && pad[3] == "INVx2_ASAP7_75t_R"
            && pad[4] == "INVx2_ASAP7_75t_L",
        "the pad is not R to L on a1 or a2: {:?}\n{}",
        pad,
        run.context()
    );

    let sessions: Vec<String> = read(&run.output.parent().unwrap().join("sessions.log"))
        .lines()
        .filter(|line| line.starts_with("eco "))
        .map(str::to_string)
        .collect();
    assert!(
        sessions.first().is_some_and(|line| line.starts_with("eco round_1 ")),
        "the first ECO session is not round 1: {:?}",
        sessions
    );

    for scene in SCENES {
        let slack = run.round_slack("dp", scene, 1);
        assert!(
            slack >= TARGET - TOLERANCE,
            "dp is at {} ps at {} after the step, below B + P = {} ps\n{}",
            slack,
            scene,
            TARGET,
            run.context()
        );
    }

    // the pad precedes every cell option of the list
    let round = run.round();
    let at = round.iter().position(|fields| is_faster_swap(fields)).unwrap();
    let options: Vec<usize> = round
        .iter()
        .enumerate()
        .filter(|(_, fields)| is_slower_swap(fields))
        .map(|(index, _)| index)
        .collect();
    assert!(!options.is_empty(), "no cell option in the first round (c1 has one):\n{}", run.context());
    assert!(
        options.iter().all(|&index| index > at),
        "a cell option precedes the pad:\n{}",
        run.context()
    );

    let refused: Vec<Vec<String>> = run
        .rows_of(&pad[2])
        .into_iter()
        .filter(|row| row[2] == "reroute_floor")
        .collect();
    assert!(refused.is_empty(), "the pad cell is declined reroute_floor: {:?}", refused);
}

// The default of guard.setup_pad is 0, and a 0 pad changes nothing.
#[test]
fn zero_pad_changes_nothing() {
    let without = run("zero_without", "reach", GUARDS);
    let zero = run("zero_set", "reach", &format!("{}setup_pad = 0\n", GUARDS));
    for run in [&without, &zero] {
        for list in [run.round(), run.delivered()] {
            let faster: Vec<&Vec<String>> = list.iter().filter(|fields| is_faster_swap(fields)).collect();
            assert!(faster.is_empty(), "{}: faster swaps with no pad: {:?}", run.name, faster);
        }
    }
    assert_eq!(zero.round(), without.round(), "the first round's list differs with setup_pad = 0");
    assert_eq!(zero.delivered(), without.delivered(), "the delivered list differs with setup_pad = 0");
    assert_eq!(zero.declined(), without.declined(), "the declined list differs with setup_pad = 0");

    let pads = &zero.summary()["setup_pads"];
    for key in ["endpoints", "reached", "lines", "leakage"] {
        assert!(
            pads[key].as_f64() == Some(0.0),
            "setup_pads.{} is {} with setup_pad = 0",
            key,
            pads[key]
        );
    }
}

// The pad cell is L, whose L to R option would take dp from 31 ps back to
// 21 ps. A padded cell is offered no cell option, so no such row is written
// and the cell keeps one line, its pad.
#[test]
fn padded_cell_is_offered_no_cell_option() {
    let run = run("padded_cell", "reach", PADDED);
    let pad = the_pad(&run);
    let cell = &pad[2];
    for (which, list) in [("first round", run.round()), ("delivered list", run.delivered())] {
        let lines = lines_of(&list, cell);
        assert!(
            lines.len() == 1 && lines[0] == pad,
            "the {} holds {:?} for {} rather than its pad alone\n{}",
            which,
            lines,
            cell,
            run.context()
        );
    }
    let offered: Vec<Vec<String>> = run
        .rows_of(cell)
        .into_iter()
        .filter(|row| row[1].starts_with("swap") || row[1].starts_with("resize"))
        .collect();
    assert!(offered.is_empty(), "{} was offered further options after its pad: {:?}", cell, offered);
}

// After the pad dp is at 31 ps and its floor is B + P = 22 ps. a3 in L puts
// it at 21.5 ps and in R at 21.2 ps, both above its start slack of 21 ps,
// which was its spending floor before the step.
#[test]
fn padded_endpoint_keeps_b_plus_p_as_its_floor() {
    let run = run("padded_floor", "reach", PADDED);
    the_pad(&run);
    let rows = run.rows_of("a3");
    let at_floor = rows.iter().any(|row| {
        row[1] == "swap INVx2_ASAP7_75t_L"
            && row[2] == "setup_floor"
            && names(&row[4], "dp")
            && gives(&row[4], TARGET)
    });
    assert!(at_floor, "a3's L option is not declined at dp's 22 ps floor: {:?}\n{}", rows, run.context());
    let kept = lines_of(&run.delivered(), "a3");
    assert!(kept.is_empty(), "a3 takes dp below B + P: {:?}", kept);
    for scene in SCENES {
        let slack = run.round_slack("dp", scene, 1);
        assert!(slack >= TARGET - TOLERANCE, "dp is at {} ps at {}\n{}", slack, scene, run.context());
    }
}

// dp starts at 25 ps, above its pad, and with a 0.5 ps setup guard its
// spending floor is 20.5 ps. a3 in L would take it to 21.5 ps: kept with no
// pad, declined at B + P with a 2 ps pad.
#[test]
fn guard_below_the_pad_spends_no_endpoint_below_b_plus_p() {
    let small_guard = "[guard]\nsetup = 0.5\nhold  = 5\n";
    let open = run("spend_open", "spend", small_guard);
    let kept = lines_of(&open.delivered(), "a3");
    assert!(
        kept.len() == 1 && kept[0][4] == "INVx2_ASAP7_75t_L",
        "with no pad a3's L option is not delivered, so the case shows nothing:\n{}",
        open.context()
    );

    let padded = run("spend_padded", "spend", &format!("{}setup_pad = 2\n", small_guard));
    let kept = lines_of(&padded.delivered(), "a3");
    assert!(kept.is_empty(), "a3 takes dp below B + P: {:?}\n{}", kept, padded.context());
    let rows = padded.rows_of("a3");
    assert!(
        rows.iter().any(|row| row[1] == "swap INVx2_ASAP7_75t_L"
            && row[2] == "setup_floor"
            && names(&row[4], "dp")
            && gives(&row[4], TARGET)),
        "a3's L option is not declined at dp's 22 ps floor: {:?}",
        rows
    );
    for scene in SCENES {
        let slack = padded.round_slack("dp", scene, 1);
        assert!(slack >= TARGET - TOLERANCE, "dp is at {} ps at {}", slack, scene);
    }
}

// ============================================================================
// Declines
// ============================================================================

fn check_setup_pad_row(run: &Run, endpoint: &str, scenes: &[&str], short: f64) {
    let rows: Vec<Vec<String>> = run
        .rows_of(endpoint)
        .into_iter()
        .filter(|row| row[2] == "setup_pad")
        .collect();
    assert!(rows.len() == 1, "{}: not one setup_pad row for {}:\n{}", run.name, endpoint, run.context());
    let row = &rows[0];
    assert!(
        scenes.contains(&row[3].as_str()),
        "{}: the setup_pad row of {} names scene {}, not one of {:?}",
        run.name,
        endpoint,
        row[3],
        scenes
    );
    assert!(
        gives(&row[4], short),
        "{}: the detail of {} does not give its {} ps shortfall: {:?}",
        run.name,
        endpoint,
        short,
        row
    );
}

// ds is 1 ps short at func/slow and 0.6 ps elsewhere, on an SL cell and port
// buffers. dw, at its bar floor, is 2 ps short in every scene, on port
// buffers alone. The run goes on and pads dp.
#[test]
fn endpoint_without_a_faster_sibling_is_declined_setup_pad() {
    let run = run("no_sibling", "reach", PADDED);
    check_setup_pad_row(&run, "ds", &["func/slow"], 1.0);
    check_setup_pad_row(&run, "dw", &SCENES, 2.0);
    assert!(
        lines_of(&run.round(), "s1").iter().all(|fields| !is_faster_swap(fields)),
        "s1 is swapped faster:\n{}",
        run.context()
    );
    the_pad(&run);
    assert!(run.output.join("summary.json").is_file(), "the run wrote no summary");
}

// a1 and a2 are dont_touch, so dp has no candidate left.
#[test]
fn frozen_cells_are_no_pad() {
    let extra = format!("{}\n[protect]\ninstances = [\"a1\", \"a2\"]\n", PADDED);
    let run = run("frozen", "reach", &extra);
    let faster: Vec<Vec<String>> = run.round().into_iter().filter(|fields| is_faster_swap(fields)).collect();
    assert!(faster.is_empty(), "frozen cells swapped as pads: {:?}", faster);
    check_setup_pad_row(&run, "dp", &SCENES, 1.0);
}

// With L on the dont_use list, the pad is SL.
#[test]
fn pad_takes_no_dont_use_master() {
    let extra = format!("{}\n[protect]\ndont_use = [\"INVx2_ASAP7_75t_L\"]\n", PADDED);
    let run = run("dont_use", "reach", &extra);
    let pad = the_pad(&run);
    assert_eq!(pad[4], "INVx2_ASAP7_75t_SL", "the pad is not SL: {:?}", pad);
    for scene in SCENES {
        let slack = run.round_slack("dp", scene, 1);
        assert!(slack >= TARGET - TOLERANCE, "dp is at {} ps at {}", slack, scene);
    }
}

// Every faster swap of a1 or a2 takes dp's hold at test/fast from 60 ps to
// 2 ps, below its 5 ps hold spending floor. Each is declined in its batch
// and not offered again, dp keeps its start slack, and once no candidate is
// left dp is declined setup_pad, 1 ps short.
#[test]
fn pad_that_breaks_a_hold_floor_is_declined() {
    let run = run("hold", "hold", PADDED);
    for list in [run.round(), run.delivered()] {
        let faster: Vec<&Vec<String>> = list.iter().filter(|fields| is_faster_swap(fields)).collect();
        assert!(faster.is_empty(), "a pad below dp's hold floor is kept: {:?}\n{}", faster, run.context());
    }
    let hold_rows: Vec<Vec<String>> = run
        .declined()
        .into_iter()
        .filter(|row| (row[0] == "a1" || row[0] == "a2") && row[2] == "hold_floor")
        .collect();
    assert!(
        !hold_rows.is_empty()
            && hold_rows.iter().all(|row| row[3] == "test/fast" && names(&row[4], "dp")),
        "the pads are not declined at dp's hold floor at test/fast: {:?}\n{}",
        hold_rows,
        run.context()
    );
    let mut options: Vec<(String, String)> =
        hold_rows.iter().map(|row| (row[0].clone(), row[1].clone())).collect();
    let count = options.len();
    options.sort();
    options.dedup();
    assert_eq!(options.len(), count, "a declined pad was offered again: {:?}", hold_rows);

    for scene in SCENES {
        let slack = run.round_slack("dp", scene, 1);
        assert!((slack - 21.0).abs() <= TOLERANCE, "dp is at {} ps at {}, not its start", slack, scene);
    }
    assert!((run.round_slack("dp", "test/fast", 2) - 60.0).abs() <= TOLERANCE, "dp's hold moved");
    check_setup_pad_row(&run, "dp", &SCENES, 1.0);
}

// A pad of 0.6 ps on a1 leaves dp 0.4 ps short; the next batch reads that
// again and pads a2, whose R to L adds less leakage than a second swap of
// a1 from L to SL.
#[test]
fn pad_is_read_again_before_each_batch() {
    let run = run("steps", "steps", PADDED);
    let mut pads: Vec<Vec<String>> = run.round().into_iter().filter(|fields| is_faster_swap(fields)).collect();
    pads.sort();
    let expected: Vec<Vec<String>> = ["a1", "a2"]
        .iter()
        .map(|cell| {
            ["swap", "0", cell, "INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_L"]
                .iter()
                .map(|field| field.to_string())
                .collect()
        })
        .collect();
    assert_eq!(pads, expected, "the pads are not a1 and a2 from R to L\n{}", run.context());
    for scene in SCENES {
        let slack = run.round_slack("dp", scene, 1);
        assert!(slack >= TARGET - TOLERANCE, "dp is at {} ps at {}\n{}", slack, scene, run.context());
    }
}

// dp on the chain block is 1 ps short, and each of the ten faster swaps of
// k1 to k5 lifts it by 0.1 ps, the five R to L swaps first as the cheapest.
// After 8 pad swaps it is 0.2 ps short and is declined setup_pad.
#[test]
fn endpoint_takes_at_most_eight_pad_swaps() {
    let run = run_on("eight", true, "eight", PADDED);
    let pads = &run.summary()["setup_pads"];
    assert_eq!(pads["lines"].as_u64(), Some(8), "setup_pads.lines is not 8\n{}", run.context());
    let to_l = tt_leakage("INVx2_ASAP7_75t_L") - tt_leakage("INVx2_ASAP7_75t_R");
    let to_sl = tt_leakage("INVx2_ASAP7_75t_SL") - tt_leakage("INVx2_ASAP7_75t_L");
    let leakage = pads["leakage"].as_f64().unwrap_or(f64::NAN);
    assert!(
        (leakage - (5.0 * to_l + 3.0 * to_sl)).abs() <= 1e-3,
        "setup_pads.leakage is {} nW, not five R to L and three L to SL",
        leakage
    );
    let round = run.round();
    assert!(
        round.iter().all(|fields| is_faster_swap(fields) && fields[2].starts_with('k')),
        "the first round holds lines other than pads on k1 to k5:\n{}",
        run.context()
    );
    for scene in SCENES {
        let slack = run.round_slack("dp", scene, 1);
        assert!((slack - 21.8).abs() <= TOLERANCE, "dp is at {} ps at {}, not 21.8 ps", slack, scene);
    }
    check_setup_pad_row(&run, "dp", &SCENES, 0.2);
}

// Hold pads come before setup pads. dp, under a 10 ps pad at 29 ps with a
// 0.5 ps setup guard, has 8.5 ps of setup headroom until the setup pad step
// raises its floor, and its hold pad, a3 in R, needs about 7 ps of it. The
// setup pad step then finds a1 and a2 dont_touch and a3 changed by the hold
// pad, so no candidate is left for dp, 8 ps short at 22 ps. A faster a3
// would take dp's hold below its raised 5 ps floor.
#[test]
fn hold_pads_come_first_and_keep_their_cells() {
    let extra = "[guard]\nsetup     = 0.5\nhold      = 5\nsetup_pad = 10\n\n[protect]\ninstances = [\"a1\", \"a2\"]\n";
    let run = run("hold_first", "hold_first", extra);
    let a3 = lines_of(&run.round(), "a3");
    assert!(
        a3.len() == 1 && a3[0][3] == "INVx2_ASAP7_75t_SL" && a3[0][4] == "INVx2_ASAP7_75t_R",
        "a3's hold pad is not in the first round: {:?}\n{}",
        a3,
        run.context()
    );
    let hold = run.round_slack("dp", "test/fast", 2);
    assert!(hold >= 5.0 - TOLERANCE, "dp's hold is at {} ps at test/fast", hold);
    let faster: Vec<Vec<String>> = run.round().into_iter().filter(|fields| is_faster_swap(fields)).collect();
    assert!(faster.is_empty(), "a setup pad on a frozen or hold-padded cell: {:?}", faster);
    let undone: Vec<Vec<String>> = run
        .rows_of("a3")
        .into_iter()
        .filter(|row| row[2] == "hold_floor")
        .collect();
    assert!(undone.is_empty(), "a3's hold pad was offered back as a setup pad: {:?}", undone);
    check_setup_pad_row(&run, "dp", &SCENES, 8.0);
}

// ============================================================================
// Tolerance
// ============================================================================

// 21.99 ps is not less than 22 - 0.01 ps.
#[test]
fn endpoint_at_the_tolerance_is_not_under_its_pad() {
    let run = run("edge", "edge", PADDED);
    let faster: Vec<Vec<String>> = run.round().into_iter().filter(|fields| is_faster_swap(fields)).collect();
    assert!(faster.is_empty(), "dp at 21.99 ps is padded: {:?}", faster);
    assert!(
        run.rows_of("dp").iter().all(|row| row[2] != "setup_pad"),
        "dp at 21.99 ps is declined setup_pad: {:?}",
        run.rows_of("dp")
    );
    // ds and dw in four scenes each
    let endpoints = &run.summary()["setup_pads"]["endpoints"];
    assert_eq!(endpoints.as_u64(), Some(8), "setup_pads.endpoints counts dp at 21.99 ps");
}

#[test]
fn endpoint_past_the_tolerance_is_under_its_pad() {
    let run = run("under", "under", PADDED);
    let pad = the_pad(&run);
    assert!(pad[2] == "a1" || pad[2] == "a2", "the pad is not on dp's path: {:?}", pad);
    let endpoints = &run.summary()["setup_pads"]["endpoints"];
    assert_eq!(endpoints.as_u64(), Some(12), "setup_pads.endpoints leaves out dp at 21.98 ps");
}

// ============================================================================
// Summary
// ============================================================================

fn check_summary(run: &Run, endpoints: u64, reached: u64, lines: u64, leakage: f64) {
    let pads = &run.summary()["setup_pads"];
    assert!(pads.is_object(), "{}: summary.json has no setup_pads", run.name);
    assert_eq!(pads["endpoints"].as_u64(), Some(endpoints), "{}: setup_pads.endpoints", run.name);
    assert_eq!(pads["reached"].as_u64(), Some(reached), "{}: setup_pads.reached", run.name);
    assert_eq!(pads["lines"].as_u64(), Some(lines), "{}: setup_pads.lines", run.name);
    let found = pads["leakage"].as_f64().unwrap_or(f64::NAN);
    assert!(
        (found - leakage).abs() <= 1e-3,
        "{}: setup_pads.leakage is {} nW, not {} nW",
        run.name,
        found,
        leakage
    );
}

// dp, ds and dw are under the pad in four scenes each, and dp alone reaches
// it, with one swap (reach), two (steps) or none (hold).
#[test]
fn summary_counts_the_pads() {
    let step = tt_leakage("INVx2_ASAP7_75t_L") - tt_leakage("INVx2_ASAP7_75t_R");
    assert!(step > 0.0, "L leaks no more than R in the test Liberty");
    check_summary(&run("summary_reach", "reach", PADDED), 12, 4, 1, step);
    check_summary(&run("summary_steps", "steps", PADDED), 12, 4, 2, 2.0 * step);
    check_summary(&run("summary_hold", "hold", PADDED), 12, 0, 0, 0.0);
}

// ============================================================================
// Settings
// ============================================================================

fn check_refused(name: &str, value: &str) {
    let extra = format!("{}setup_pad = {}\n", GUARDS, value);
    let (folder, output, exit) = start(name, false, "reach", &extra);
    assert_eq!(exit.code, 2, "guard.setup_pad = {} is not refused: {}", value, exit.text());
    let line = common::line_of(&read(&folder.join("settings.toml")), "setup_pad =");
    let message = format!("{}{}", exit.stdout, exit.stderr);
    assert!(message.contains("guard.setup_pad"), "the error does not name guard.setup_pad: {}", message);
    assert!(names_line(&message, line), "the error does not name line {}: {}", line, message);
    assert!(!output.exists(), "a refused run left {}", output.display());
}

#[test]
fn negative_pad_is_refused() {
    check_refused("negative", "-0.5");
}

#[test]
fn pad_that_is_no_number_is_refused() {
    check_refused("no_number", "\"2ps\"");
}
