// ----------------------------------------------------------------------------
// flow.rs : recovery run, ECO rounds and replay
// ----------------------------------------------------------------------------

use std::collections::{BTreeMap, HashMap, HashSet};
use std::fs;
use std::path::{Path, PathBuf};
use std::process::{Command, Stdio};
use std::time::{Duration, Instant};

use crate::backoff::{self, Context, LineInfo, RouteIssues};
use crate::batch::{self, Candidate, Outcome as BatchOutcome, Timer, Tracker};
use crate::buffers::{self, Groups};
use crate::changes::{self, ChangeList, Header};
use crate::declined::{self, Row};
use crate::estimate::{self, CornerData, Estimator, Rc, RouteModel, FAST, SLOW};
use crate::flow_api::{open_start, Outcome};
use crate::floors::{self, ElectricMiss, Floors, Level, Miss, Noise};
use crate::graph::{self, Graph};
use crate::model::{Corner, Design, Edit, EditLine, Library, PinDir, Scene, SceneTiming};
use crate::options;
use crate::pool::{scripts_dir, slug, Pool};
use crate::protect::{self, Decline, Patterns, Protection, Role, RoleLimits};
use crate::settings::Settings;
use crate::spef;
use crate::summary::{self, SceneRow, Status, Summary};
use crate::timing;
use crate::{Failure, Result};

// A DRC marker this close to a structural edit is blamed on it, um.
const MARKER_RADIUS_UM: f64 = 2.0;
// Pins within this much of an endpoint's slack lie on its worst paths, ps.
const CRITICAL_MARGIN: f64 = 3.0;
const BACKOFF_TRIES: usize = 3;
const PASS_BATCHES: usize = 400;
// An option the estimate refuses while its batch already holds others is
// tried again this many times before it is declined.
const RETRIES: u32 = 2;

fn io_error(path: &Path, error: std::io::Error) -> Failure {
    Failure::input(format!("{}: {}", path.display(), error))
}

fn make_dir(path: &Path) -> Result<()> {
    fs::create_dir_all(path).map_err(|e| io_error(path, e))
}

fn write_file(path: &Path, text: &str) -> Result<()> {
    fs::write(path, text).map_err(|e| io_error(path, e))
}

// ============================================================================
// Phase times
// ============================================================================

#[derive(Clone, Copy, Debug, Default)]
struct Times {
    routing: f64,
    extraction: f64,
}

// ============================================================================
// OpenROAD sessions
// ============================================================================

fn wait_for(mut child: std::process::Child, timeout: f64, what: &str, log: &Path) -> Result<i32> {
    let deadline = Instant::now() + Duration::from_secs_f64(timeout.max(1.0));
    loop {
        match child.try_wait() {
            Ok(Some(status)) => return Ok(status.code().unwrap_or(-1)),
            Ok(None) if Instant::now() >= deadline => {
                let _ = child.kill();
                let _ = child.wait();
                return Err(Failure::session(format!(
                    "{} took longer than {:.0} s; see {}",
                    what,
                    timeout,
                    log.display()
                )));
            }
            Ok(None) => std::thread::sleep(Duration::from_millis(200)),
            Err(e) => return Err(Failure::session(format!("{}: {}", what, e))),
        }
    }
}

fn openroad(settings: &Settings, script: &str, env: &[(&str, String)], log: &Path, what: &str) -> Result<i32> {
    if let Some(parent) = log.parent() {
        make_dir(parent)?;
    }
    let out = fs::File::create(log).map_err(|e| io_error(log, e))?;
    let err = out.try_clone().map_err(|e| io_error(log, e))?;
    let mut command = Command::new(&settings.openroad);
    command
        .arg("-no_splash")
        .arg("-exit")
        .arg(scripts_dir().join(script))
        .env("RECLAIM_SCRIPTS", scripts_dir())
        .stdin(Stdio::null())
        .stdout(Stdio::from(out))
        .stderr(Stdio::from(err));
    for (key, value) in env {
        command.env(key, value);
    }
    let child = command
        .spawn()
        .map_err(|e| Failure::session(format!("{} could not start {}: {}", what, settings.openroad.display(), e)))?;
    wait_for(child, settings.timeout, what, log)
}

// The start's fingerprint, from the canonical dump that the Tcl side writes.
fn fingerprint(settings: &Settings, folder: &Path) -> Result<String> {
    let dump = folder.join("start.canonical");
    let log = folder.join("logs").join("canonical.log");
    let env = [
        ("RECLAIM_ODB", settings.odb.to_string_lossy().to_string()),
        ("RECLAIM_OUT", dump.to_string_lossy().to_string()),
    ];
    let code = openroad(settings, "canonical.tcl", &env, &log, "the canonical dump")?;
    if code != 0 {
        return Err(Failure::session(format!("the canonical dump exited with {}; see {}", code, log.display())));
    }
    let print = changes::fingerprint(&dump)?;
    let _ = fs::remove_file(&dump);
    Ok(print)
}

struct Eco {
    out: PathBuf,
    report: HashMap<String, String>,
    issues: RouteIssues,
}

impl Eco {
    fn number(&self, key: &str) -> f64 {
        self.report.get(key).and_then(|v| v.parse().ok()).unwrap_or(0.0)
    }

    fn protected_changed(&self) -> usize {
        self.number("protected_changed") as usize
    }

    fn routing_seconds(&self) -> f64 {
        ["read", "edit", "legalize", "route", "write"]
            .iter()
            .map(|p| self.number(&format!("seconds_{}", p)))
            .sum()
    }
}

// Centres of the markers of a detailed-route DRC report, DBU.
fn markers(path: &Path, dbu: i64) -> Vec<(i64, i64)> {
    let Ok(text) = fs::read_to_string(path) else { return Vec::new() };
    let mut found = Vec::new();
    for line in text.lines() {
        let Some(rest) = line.trim().strip_prefix("bbox =") else { continue };
        let numbers: Vec<f64> = rest
            .split(|c: char| !(c.is_ascii_digit() || c == '.' || c == '-'))
            .filter(|t| !t.is_empty() && *t != "-")
            .filter_map(|t| t.parse().ok())
            .collect();
        if numbers.len() >= 4 {
            let x = (numbers[0] + numbers[2]) / 2.0 * dbu as f64;
            let y = (numbers[1] + numbers[3]) / 2.0 * dbu as f64;
            found.push((x.round() as i64, y.round() as i64));
        }
    }
    found
}

fn protected_file(folder: &Path, design: &Design, protection: &Protection) -> Result<PathBuf> {
    let path = folder.join("protected_nets.txt");
    let mut text = String::new();
    for (n, net) in design.nets.iter().enumerate() {
        if protection.net_reason[n].is_some() {
            text.push_str(&net.name);
            text.push('\n');
        }
    }
    write_file(&path, &text)?;
    Ok(path)
}

// Applies a list to a fresh copy of the start, legalizes, reroutes and
// extracts into `out`.
fn eco(settings: &Settings, list: &Path, out: &Path, no_edits: bool, protected: Option<&Path>, dbu: i64) -> Result<Eco> {
    make_dir(out)?;
    let mut libs: Vec<String> = settings
        .liberty_of("slow")
        .iter()
        .map(|f| f.path.to_string_lossy().to_string())
        .collect();
    libs.extend(settings.macro_liberty.iter().map(|p| p.to_string_lossy().to_string()));
    let mut env = vec![
        ("RECLAIM_ODB", settings.odb.to_string_lossy().to_string()),
        ("RECLAIM_CHANGES", list.to_string_lossy().to_string()),
        ("RECLAIM_OUT", out.to_string_lossy().to_string()),
        ("RECLAIM_RULES", settings.extract_rules.to_string_lossy().to_string()),
        ("RECLAIM_SPEF_CORNERS", format!("slow {} fast {}", settings.extract_slow, settings.extract_fast)),
        ("RECLAIM_MIN_LAYER", settings.min_layer.clone()),
        ("RECLAIM_MAX_LAYER", settings.max_layer.clone()),
        ("RECLAIM_FILL", settings.fill.join(" ")),
        ("RECLAIM_THREADS", settings.route_threads.to_string()),
        ("RECLAIM_NO_EDITS", if no_edits { "1" } else { "0" }.to_string()),
        ("RECLAIM_LIBS", libs.join(" ")),
    ];
    if let Some(p) = protected {
        env.push(("RECLAIM_PROTECTED_NETS", p.to_string_lossy().to_string()));
    }
    let log = out.join("eco.log");
    let code = openroad(settings, "eco.tcl", &env, &log, "the ECO session")?;
    let tail = || {
        fs::read_to_string(&log)
            .unwrap_or_default()
            .lines()
            .rfind(|l| l.starts_with("reclaim-eco:"))
            .unwrap_or("")
            .to_string()
    };
    match code {
        0 => {}
        5 => return Err(Failure::replay(format!("the change list does not replay: {}", tail()))),
        2 => return Err(Failure::input(format!("the ECO session refused its inputs: {}", tail()))),
        _ => {
            return Err(Failure::session(format!(
                "the ECO session exited with {}: {}; see {}",
                code,
                tail(),
                log.display()
            )))
        }
    }

    let report_path = out.join("eco.tsv");
    let text = fs::read_to_string(&report_path).map_err(|e| io_error(&report_path, e))?;
    let mut report = HashMap::new();
    for line in text.lines().skip(1) {
        if let Some((k, v)) = line.split_once('\t') {
            report.insert(k.to_string(), v.to_string());
        }
    }
    for needed in ["route_violations", "protected_changed"] {
        if !report.contains_key(needed) {
            return Err(Failure::session(format!("{} has no {}", report_path.display(), needed)));
        }
    }
    let blocked = report
        .get("nets_rerouted_extra")
        .map(|v| v.split_whitespace().map(str::to_string).collect())
        .unwrap_or_default();
    let issues = RouteIssues { start_violations: 0, violations: markers(&out.join("drc.rpt"), dbu), blocked };
    for file in ["design.odb", "slow.spef", "fast.spef"] {
        if !out.join(file).is_file() {
            return Err(Failure::session(format!("the ECO session wrote no {}", out.join(file).display())));
        }
    }
    Ok(Eco { out: out.to_path_buf(), report, issues })
}

fn timers_on(settings: &Settings, odb: &Path, slow: &Path, fast: &Path, folder: &Path) -> Result<Pool> {
    let mut moved = settings.clone();
    moved.odb = odb.to_path_buf();
    moved.slow_spef = slow.to_path_buf();
    moved.fast_spef = fast.to_path_buf();
    let mut pool = Pool::start(&moved, folder)?;
    pool.each_ok(|_| "ready".to_string())?;
    Ok(pool)
}

fn timers_on_eco(settings: &Settings, eco: &Eco, folder: &Path) -> Result<Pool> {
    timers_on(settings, &eco.out.join("design.odb"), &eco.out.join("slow.spef"), &eco.out.join("fast.spef"), folder)
}

fn read_timings(pool: &mut Pool, dir: &Path, tag: &str) -> Result<Vec<SceneTiming>> {
    make_dir(dir)?;
    let timing_file = |scene: &str| dir.join(format!("timing_{}_{}.tsv", tag, slug(scene)));
    let endpoint_file = |scene: &str| dir.join(format!("endpoints_{}_{}.tsv", tag, slug(scene)));
    pool.each_ok(|s| format!("dump_timing {}", timing_file(s).display()))?;
    pool.each_ok(|s| format!("endpoints {}", endpoint_file(s).display()))?;
    pool.scenes()
        .iter()
        .map(|s| timing::read_scene(&timing_file(s), &endpoint_file(s)))
        .collect()
}

// ============================================================================
// Timers as one
// ============================================================================

fn output_pins(lib: &Library) -> HashSet<String> {
    let mut names = HashSet::new();
    for (m, _) in lib.masters.iter().enumerate() {
        if let Some(view) = graph::timing_view(lib, m) {
            names.extend(view.pins.iter().filter(|p| p.dir == PinDir::Output).map(|p| p.name.clone()));
        }
    }
    names
}

struct PoolTimer<'a> {
    pool: &'a mut Pool,
    dir: PathBuf,
    design: &'a Design,
    outputs: &'a HashSet<String>,
    start: &'a Parasitics,
    count: usize,
}

impl PoolTimer<'_> {
    fn file(&mut self, kind: &str, ext: &str) -> PathBuf {
        self.count += 1;
        self.dir.join(format!("{}_{}.{}", kind, self.count, ext))
    }

    fn send_lines(&mut self, command: &str, lines: &[EditLine]) -> Result<()> {
        if lines.is_empty() {
            return Ok(());
        }
        let path = self.file(command, "tsv");
        write_file(&path, &changes::format_body(lines)?)?;
        self.pool.each_ok(|_| format!("{} {}", command, path.display()))?;
        Ok(())
    }

    fn direction(&self, pin: &str) -> PinDir {
        if let Some(p) = self.design.find_pin(pin) {
            return if self.design.is_driver(p) { PinDir::Output } else { PinDir::Input };
        }
        match pin.rsplit_once('/') {
            Some((_, name)) if self.outputs.contains(name) => PinDir::Output,
            _ => PinDir::Input,
        }
    }
}

impl Timer for PoolTimer<'_> {
    fn apply(&mut self, lines: &[EditLine]) -> Result<()> {
        self.send_lines("apply", lines)
    }

    fn revert(&mut self, lines: &[EditLine]) -> Result<()> {
        self.send_lines("revert", lines)
    }

    fn annotate(&mut self, nets: &[(String, [Rc; 2])]) -> Result<()> {
        let mut files = Vec::new();
        for corner in [SLOW, FAST] {
            // a start net goes back exactly as the start's SPEF gave it
            let spef_nets: Vec<spef::NetRc> = nets
                .iter()
                .map(|(name, rcs)| match self.start.original(corner, name, &rcs[corner]) {
                    Some(net) => net.clone(),
                    None => estimate::to_spef(name, &rcs[corner], &|p| self.direction(p)),
                })
                .collect();
            let refs: Vec<&spef::NetRc> = spef_nets.iter().collect();
            let path = self.file(if corner == SLOW { "annotate_slow" } else { "annotate_fast" }, "spef");
            write_file(&path, &spef::format(&self.design.top, &refs))?;
            files.push(path);
        }
        self.pool.each_ok(|scene| {
            let file = if scene.ends_with("/fast") { &files[1] } else { &files[0] };
            format!("annotate {}", file.display())
        })?;
        Ok(())
    }

    fn unannotated(&mut self) -> Result<HashSet<String>> {
        let dir = self.dir.clone();
        let file = |scene: &str| dir.join(format!("unannotated_{}.txt", slug(scene)));
        self.pool.each_ok(|s| format!("unannotated {}", file(s).display()))?;
        let mut nets = HashSet::new();
        for scene in self.pool.scenes() {
            let path = file(&scene);
            let text = fs::read_to_string(&path).map_err(|e| io_error(&path, e))?;
            nets.extend(text.lines().map(str::trim).filter(|l| !l.is_empty()).map(str::to_string));
        }
        Ok(nets)
    }

    fn timing(&mut self) -> Result<Vec<SceneTiming>> {
        let dir = self.dir.clone();
        read_timings(self.pool, &dir, "batch")
    }
}

// ============================================================================
// Start parasitics
// ============================================================================

// The start's parasitics, as read and as the tool models them.
struct Parasitics {
    models: [RouteModel; 2],
    originals: [HashMap<String, spef::NetRc>; 2],
}

impl Parasitics {
    fn load(settings: &Settings, design: &Design) -> Result<Parasitics> {
        let (slow, slow_nets) = load_routes(&settings.slow_spef, design)?;
        let (fast, fast_nets) = load_routes(&settings.fast_spef, design)?;
        Ok(Parasitics { models: [slow, fast], originals: [slow_nets, fast_nets] })
    }

    fn original(&self, corner: usize, net: &str, rc: &Rc) -> Option<&spef::NetRc> {
        if self.models[corner].nets.get(net) == Some(rc) {
            self.originals[corner].get(net)
        } else {
            None
        }
    }
}

fn load_routes(path: &Path, design: &Design) -> Result<(RouteModel, HashMap<String, spef::NetRc>)> {
    let parsed = spef::read(path)?;
    let pin_of = |name: &str| -> Option<String> {
        if design.find_pin(name).is_some() {
            return Some(name.to_string());
        }
        let plain = estimate::spef_unescape(name);
        design.find_pin(&plain).map(|_| plain)
    };
    let mut model = RouteModel::default();
    let mut originals = HashMap::new();
    for net in parsed.nets {
        let name = if design.net(&net.name).is_some() { net.name.clone() } else { estimate::spef_unescape(&net.name) };
        if design.net(&name).is_none() {
            continue;
        }
        model.nets.insert(name.clone(), estimate::from_spef(&net, &pin_of));
        originals.insert(name, net);
    }
    Ok((model, originals))
}

// ============================================================================
// Judging
// ============================================================================

#[derive(Default)]
struct Verdict {
    misses: Vec<Miss>,
    electric: Vec<ElectricMiss>,
    forgiven: usize,
    route: usize,
    protected_changed: usize,
}

impl Verdict {
    fn passes(&self) -> bool {
        self.misses.is_empty() && self.electric.is_empty() && self.route == 0 && self.protected_changed == 0
    }

    fn text(&self) -> String {
        let mut parts = Vec::new();
        for m in self.misses.iter().take(5) {
            parts.push(format!(
                "{} {} slack {:.3} bar {:.3}",
                m.pin,
                if m.hold { "hold" } else { "setup" },
                m.slack,
                m.floor
            ));
        }
        if self.misses.len() > 5 {
            parts.push(format!("{} more endpoints", self.misses.len() - 5));
        }
        if !self.electric.is_empty() {
            parts.push(format!("{} slew, capacitance or fanout misses", self.electric.len()));
        }
        if self.route > 0 {
            parts.push(format!("{} DRC markers near edits", self.route));
        }
        if self.protected_changed > 0 {
            parts.push(format!("{} protected nets changed", self.protected_changed));
        }
        parts.join("; ")
    }
}

fn near_markers(eco: &Eco, info: &[LineInfo], radius: i64) -> usize {
    eco.issues
        .violations
        .iter()
        .filter(|&&(x, y)| {
            info.iter()
                .any(|i| i.at.is_some_and(|(ax, ay)| (ax - x).abs() <= radius && (ay - y).abs() <= radius))
        })
        .count()
}

// Setup misses below the bar are forgiven in a scene whose WNS and TNS
// stay within the measured no-edit noise; hold and electrical never are.
fn judge(floors: &Floors, timings: &[SceneTiming], noise: Option<&Noise>) -> Verdict {
    let mut verdict = Verdict::default();
    for (s, t) in timings.iter().enumerate() {
        let misses = floors.endpoint_misses(s, t, Level::Bar);
        let forgive = floors.within_noise(s, t, noise);
        for m in misses {
            if !m.hold && forgive {
                verdict.forgiven += 1;
            } else {
                verdict.misses.push(m);
            }
        }
        verdict.electric.extend(floors.electric_misses(s, t));
    }
    verdict
}

// ============================================================================
// Run state
// ============================================================================

struct State<'a> {
    settings: &'a Settings,
    folder: PathBuf,
    lib: &'a Library,
    start: &'a Design,
    design: Design,
    patterns: Patterns,
    protection: Protection,
    roles: Vec<Role>,
    floors: Floors,
    noise: Option<Noise>,
    start_rc: Parasitics,
    overlay: [RouteModel; 2],
    timing: Vec<SceneTiming>,
    lines: Vec<EditLine>,
    info: Vec<LineInfo>,
    declines: Vec<Decline>,
    declined_options: HashSet<(String, String)>,
    declined_removals: HashSet<String>,
    retries: HashMap<String, u32>,
    groups: Groups,
    outputs: HashSet<String>,
    batch_count: usize,
}

enum Pass {
    Removals,
    Options,
}

impl State<'_> {
    fn corner_data(&self, graph: &Graph) -> [CornerData; 2] {
        let pick = |corner: &str| -> Vec<&SceneTiming> {
            self.floors
                .scenes
                .iter()
                .zip(&self.timing)
                .filter(|(f, _)| f.scene.corner == corner)
                .map(|(_, t)| t)
                .collect()
        };
        [
            CornerData::from_timing(graph, Corner::Slow, &pick("slow")),
            CornerData::from_timing(graph, Corner::Fast, &pick("fast")),
        ]
    }

    // The candidates of one pass on the design as it stands, with what the
    // estimate says of each line.
    fn candidates(&self, pass: &Pass, est: &Estimator, first: bool) -> (Vec<Candidate>, HashMap<String, LineInfo>, Vec<Decline>) {
        let mut candidates = Vec::new();
        let mut info = HashMap::new();
        let mut declines = Vec::new();
        match pass {
            Pass::Options => {
                let (queue, rows) = options::queue(est, &self.protection, &self.patterns, &self.declined_options, first);
                declines = rows;
                for option in queue {
                    let line = option.line(est);
                    let inst = &est.design.instances[option.inst];
                    let at = (option.kind != options::OptionKind::Swap).then_some((inst.x, inst.y));
                    let label = inst.name.clone();
                    info.insert(format!("{}\t{}", label, option.label(est)), LineInfo::from_effect(&option.effect, est, at));
                    candidates.push(Candidate {
                        lines: vec![line],
                        option: option.label(est),
                        label,
                        saved: option.saved,
                        effect: option.effect,
                    });
                }
            }
            Pass::Removals => {
                let mut placeholder = Groups::after(0);
                for removal in buffers::removals(est, &self.protection, &self.roles, &self.declined_removals) {
                    let mut lines = removal.lines(est, &mut placeholder);
                    for line in lines.iter_mut() {
                        line.group = 0;
                    }
                    let first_buffer = &est.design.instances[removal.chain[0]];
                    let label = removal.label(est);
                    let option = if removal.chain.len() > 1 { "remove_chain" } else { "remove_buffer" };
                    info.insert(
                        format!("{}\t{}", label, option),
                        LineInfo::from_effect(&removal.effect, est, Some((first_buffer.x, first_buffer.y))),
                    );
                    candidates.push(Candidate {
                        lines,
                        option: option.to_string(),
                        label,
                        saved: removal.saved,
                        effect: removal.effect,
                    });
                }
            }
        }
        (candidates, info, declines)
    }

    fn remember_decline(&mut self, pass: &Pass, candidate_label: &str, option: &str) {
        match pass {
            Pass::Options => {
                let master = option.split_whitespace().last().unwrap_or("").to_string();
                self.declined_options.insert((candidate_label.to_string(), master));
            }
            Pass::Removals => {
                self.declined_removals.insert(candidate_label.to_string());
            }
        }
    }

    // Batches of one pass until its candidates run out.
    fn pass(&mut self, pool: &mut Pool, pass: Pass) -> Result<()> {
        let dir = self.folder.join("batches");
        make_dir(&dir)?;
        for round in 0..PASS_BATCHES {
            let graph = Graph::build(&self.design, self.lib);
            let corners = self.corner_data(&graph);
            let overlay = [&self.overlay[SLOW], &self.overlay[FAST]];
            let est = Estimator::new(self.lib, &self.design, &graph, [&corners[0], &corners[1]], [&self.start_rc.models[SLOW], &self.start_rc.models[FAST]])
                .with_overlay(overlay);
            let (candidates, info, rows) = self.candidates(&pass, &est, round == 0);
            drop(est);
            self.declines.extend(rows);
            if candidates.is_empty() {
                return Ok(());
            }

            let area = summary::cell_area(&self.design, self.lib);
            let timings: Vec<&SceneTiming> = self.timing.iter().collect();
            let mut tracker = Tracker::new(&graph, &self.floors, timings, area);
            let mut selection = batch::Selection::default();
            let mut lines = 0;
            for candidate in candidates {
                if lines >= self.settings.batch.max(1) {
                    selection.deferred.push(candidate);
                    continue;
                }
                let crowded = !selection.chosen.is_empty();
                match tracker.try_add(&candidate.effect) {
                    Ok(()) => {
                        lines += candidate.lines.len();
                        selection.chosen.push(candidate);
                    }
                    Err(r) if r.reason == "busy" => selection.deferred.push(candidate),
                    Err(r) => {
                        let tries = self.retries.entry(format!("{}\t{}", candidate.label, candidate.option)).or_insert(0);
                        if crowded && *tries < RETRIES {
                            *tries += 1;
                            selection.deferred.push(candidate);
                        } else {
                            selection.refused.push((candidate, r));
                        }
                    }
                }
            }
            drop(tracker);
            for (candidate, refusal) in &selection.refused {
                self.declines.push(batch::refusal_decline(&self.floors, candidate, refusal));
                self.remember_decline(&pass, &candidate.label, &candidate.option);
            }
            if selection.chosen.is_empty() {
                if selection.refused.is_empty() {
                    return Ok(());
                }
                continue;
            }

            self.batch_count += 1;
            let outcome: BatchOutcome = {
                let mut timer = PoolTimer {
                    pool: &mut *pool,
                    dir: dir.clone(),
                    design: &self.design,
                    outputs: &self.outputs,
                    start: &self.start_rc,
                    count: self.batch_count * 100,
                };
                batch::verify(&mut timer, &self.floors, &graph, selection.chosen)?
            };
            for decline in &outcome.declines {
                self.remember_decline(&pass, &decline.object, &decline.option);
            }
            self.declines.extend(outcome.declines);
            if let Some(t) = outcome.timing {
                self.timing = t;
            }
            for candidate in outcome.kept {
                self.keep(candidate, &info)?;
            }
        }
        Ok(())
    }

    fn keep(&mut self, candidate: Candidate, info: &HashMap<String, LineInfo>) -> Result<()> {
        let line_info = info.get(&format!("{}\t{}", candidate.label, candidate.option)).cloned().unwrap_or_default();
        let group = if candidate.lines.len() > 1 { self.groups.take() } else { 0 };
        for mut line in candidate.lines {
            line.group = group;
            self.design
                .apply(self.lib, &line.edit)
                .map_err(|m| Failure::replay(format!("a verified edit does not apply to the design: {}", m)))?;
            if let Edit::RemoveBuffer { removed_net, .. } = &line.edit {
                for corner in [SLOW, FAST] {
                    self.overlay[corner].nets.remove(removed_net);
                }
            }
            self.lines.push(line);
            self.info.push(line_info.clone());
        }
        let structural = matches!(self.lines.last().map(|l| &l.edit), Some(Edit::RemoveBuffer { .. } | Edit::InsertBuffer { .. }));
        if structural {
            for (net, rcs) in candidate.effect.annotate {
                for corner in [SLOW, FAST] {
                    self.overlay[corner].nets.insert(net.clone(), rcs[corner].clone());
                }
            }
        }
        Ok(())
    }

    fn list(&self, header: &Header) -> ChangeList {
        ChangeList::new(header.clone(), self.lines.clone())
    }
}

// ============================================================================
// Back-off in the loaded timers
// ============================================================================

struct Backed {
    list: ChangeList,
    info: Vec<LineInfo>,
}

// Backs off what the reroute broke and checks the result in every scene,
// with the tool's parasitics on the nets that the back-off changes.
#[allow(clippy::too_many_arguments)]
fn back_off(
    state: &mut State,
    pool: &mut Pool,
    eco_run: &Eco,
    list: &ChangeList,
    info: &[LineInfo],
    timing: Vec<SceneTiming>,
    dir: &Path,
) -> Result<Backed> {
    let mut current = list.clone();
    let mut current_info = info.to_vec();
    let mut timing = timing;
    let radius = (MARKER_RADIUS_UM * state.start.dbu as f64) as i64;
    make_dir(dir)?;

    for attempt in 0..BACKOFF_TRIES {
        let after = changes::dry_replay(state.start, state.lib, &current)?;
        let graph = Graph::build(&after, state.lib);
        let corners = {
            let pick = |corner: &str| -> Vec<&SceneTiming> {
                state
                    .floors
                    .scenes
                    .iter()
                    .zip(&timing)
                    .filter(|(f, _)| f.scene.corner == corner)
                    .map(|(_, t)| t)
                    .collect()
            };
            [
                CornerData::from_timing(&graph, Corner::Slow, &pick("slow")),
                CornerData::from_timing(&graph, Corner::Fast, &pick("fast")),
            ]
        };
        let overlay = [
            backoff::routes_for(&state.start_rc.models[SLOW], state.lib, &current.lines),
            backoff::routes_for(&state.start_rc.models[FAST], state.lib, &current.lines),
        ];
        let est = Estimator::new(state.lib, &after, &graph, [&corners[0], &corners[1]], [&state.start_rc.models[SLOW], &state.start_rc.models[FAST]])
            .with_overlay([&overlay[SLOW], &overlay[FAST]]);
        let issues = if attempt == 0 { eco_run.issues.clone() } else { RouteIssues::default() };
        let ctx = Context {
            lib: state.lib,
            design: &after,
            graph: &graph,
            floors: &state.floors,
            patterns: &state.patterns,
            issues: &issues,
            est: Some(&est),
            margin: CRITICAL_MARGIN,
            radius,
        };
        let plan = backoff::plan(&ctx, &current, &current_info, &timing);
        drop(est);
        if plan.is_empty() {
            break;
        }
        let revised = backoff::revise(state.start, state.lib, &current, &current_info, &plan);
        state.declines.extend(revised.declines.iter().cloned());

        // move the timers to the revised list
        let moves = match backoff::transform(state.start, state.lib, &current, &revised.list) {
            Ok(m) => m,
            Err(message) => {
                eprintln!("reclaim: back-off not checked in the timers: {}", message);
                current = revised.list;
                current_info = revised.info;
                break;
            }
        };
        let before = changes::dry_replay(state.start, state.lib, &current)?;
        let goal = changes::dry_replay(state.start, state.lib, &revised.list)?;
        let new_overlay = [
            backoff::routes_for(&state.start_rc.models[SLOW], state.lib, &revised.list.lines),
            backoff::routes_for(&state.start_rc.models[FAST], state.lib, &revised.list.lines),
        ];
        let mut annotate = Vec::new();
        for net in backoff::changed_nets(&before, &goal) {
            let slow = backoff::annotation(&state.start_rc.models[SLOW], &new_overlay[SLOW], &net);
            let fast = backoff::annotation(&state.start_rc.models[FAST], &new_overlay[FAST], &net);
            if let (Some(slow), Some(fast)) = (slow, fast) {
                annotate.push((net, [slow, fast]));
            }
        }
        {
            let mut timer = PoolTimer {
                pool: &mut *pool,
                dir: dir.to_path_buf(),
                design: &before,
                outputs: &state.outputs,
                start: &state.start_rc,
                count: 1000 * (attempt + 1),
            };
            timer.apply(&moves)?;
            if !annotate.is_empty() {
                timer.annotate(&annotate)?;
            }
            timing = timer.timing()?;
        }
        current = revised.list;
        current_info = revised.info;
        if judge(&state.floors, &timing, state.noise.as_ref()).misses.is_empty() {
            break;
        }
    }
    Ok(Backed { list: current, info: current_info })
}

// ============================================================================
// run
// ============================================================================

fn to_rows(declines: &[Decline]) -> Result<Vec<Row>> {
    let mut rows = declined::Declines::default();
    for d in declines {
        rows.add(Row::from_fields(&d.object, &d.option, d.reason, &d.scene, &d.detail)?);
    }
    Ok(rows.rows)
}

fn copy_outputs(from: &Path, to: &Path) -> Result<()> {
    for file in ["design.odb", "design.def", "design.v", "slow.spef", "fast.spef"] {
        let source = from.join(file);
        if source.is_file() {
            fs::copy(&source, to.join(file)).map_err(|e| io_error(&source, e))?;
        }
    }
    Ok(())
}

fn edits_by_kind(list: &ChangeList) -> BTreeMap<String, usize> {
    let mut counts = BTreeMap::new();
    for line in &list.lines {
        *counts.entry(changes::kind_name(&line.edit).to_string()).or_insert(0) += 1;
    }
    counts
}

pub fn run(settings: &Settings) -> Result<Outcome> {
    settings.check_output()?;
    let clock = Instant::now();
    let folder = settings.output.clone();
    make_dir(&folder)?;
    let mut times = Times::default();

    // start
    let (start, mut pool) = open_start(settings, &folder)?;
    let print = fingerprint(settings, &folder)?;
    let header = Header { start: print, settings: settings.hash.clone(), dbu: start.design.dbu };
    let noise = match &settings.guard_noise {
        Some(path) => {
            let text = fs::read_to_string(path).map_err(|e| io_error(path, e))?;
            Some(Noise::from_json(&text).map_err(|m| Failure::input(format!("{}: {}", path.display(), m)))?)
        }
        None => None,
    };
    let guards = floors::guards(settings.guard_setup, settings.guard_hold, noise.as_ref());
    let start_pairs: Vec<(Scene, SceneTiming)> =
        start.scenes.iter().map(|s| (s.scene.clone(), s.timing.clone())).collect();
    let area = summary::cell_area(&start.design, &start.library);
    let floors = Floors::new(&start_pairs, area, guards);
    let start_rc = Parasitics::load(settings, &start.design)?;

    // protection and roles
    let patterns = Patterns {
        instances: settings.protect_instances.clone(),
        nets: settings.protect_nets.clone(),
        dont_use: settings.dont_use.clone(),
    };
    let protection = Protection::find(&start.design, &start.library, &patterns);
    let start_graph = Graph::build(&start.design, &start.library);
    let scene_refs: Vec<(&Scene, &SceneTiming)> = start.scenes.iter().map(|s| (&s.scene, &s.timing)).collect();
    let limits = RoleLimits { hold_guard: guards.hold, ..RoleLimits::default() };
    let roles = protect::roles(&start.design, &start.library, &start_graph, &protection, &scene_refs, &limits);
    let protected = protected_file(&folder, &start.design, &protection)?;

    let mut state = State {
        settings,
        folder: folder.clone(),
        lib: &start.library,
        start: &start.design,
        design: start.design.clone(),
        patterns,
        declines: protection.declines(&start.design),
        protection,
        roles,
        floors,
        noise,
        start_rc,
        overlay: Default::default(),
        timing: start.scenes.iter().map(|s| s.timing.clone()).collect(),
        lines: Vec::new(),
        info: Vec::new(),
        declined_options: HashSet::new(),
        declined_removals: HashSet::new(),
        retries: HashMap::new(),
        groups: Groups::default(),
        outputs: output_pins(&start.library),
        batch_count: 0,
    };

    // Passes: netlist changes first, then one queue of cell options. Rebuilt
    // buffer trees belong ahead of the removals and number their lines from
    // the same group counter.
    state.pass(&mut pool, Pass::Removals)?;
    state.pass(&mut pool, Pass::Options)?;
    pool.quit()?;
    let mut reasons: BTreeMap<&str, usize> = BTreeMap::new();
    for d in &state.declines {
        *reasons.entry(d.reason).or_insert(0) += 1;
    }
    eprintln!(
        "reclaim: passes kept {} lines in {} batches; declined {:?}",
        state.lines.len(),
        state.batch_count,
        reasons
    );

    // ECO rounds
    let mut list = state.list(&header);
    let mut info = state.info.clone();
    let mut last_passing: Option<(ChangeList, PathBuf)> = None;
    let mut judged: Option<(ChangeList, Eco, Vec<SceneTiming>)> = None;
    let rounds_dir = folder.join("rounds");
    let mut rounds = 0;
    while rounds < settings.rounds.max(1) {
        rounds += 1;
        let dir = rounds_dir.join(format!("round_{}", rounds));
        make_dir(&dir)?;
        changes::dry_replay(state.start, state.lib, &list)?;
        let list_path = dir.join("changes.tsv");
        changes::write(&list_path, &list)?;
        let round_eco = eco(settings, &list_path, &dir.join("eco"), false, Some(&protected), state.start.dbu)?;
        times.routing += round_eco.routing_seconds();
        times.extraction += round_eco.number("seconds_extract");
        let mut round_pool = timers_on_eco(settings, &round_eco, &dir)?;
        let timing = read_timings(&mut round_pool, &dir, "eco")?;
        let mut verdict = judge(&state.floors, &timing, state.noise.as_ref());
        verdict.route = near_markers(&round_eco, &info, (MARKER_RADIUS_UM * state.start.dbu as f64) as i64);
        verdict.protected_changed = round_eco.protected_changed();
        eprintln!("reclaim: round {}: {} lines, {}", rounds, list.lines.len(), if verdict.passes() { "passed".into() } else { verdict.text() });
        if verdict.passes() {
            round_pool.quit()?;
            last_passing = Some((list.clone(), round_eco.out.clone()));
            judged = Some((list.clone(), round_eco, timing));
            break;
        }
        let backed = back_off(&mut state, &mut round_pool, &round_eco, &list, &info, timing.clone(), &dir.join("backoff"))?;
        round_pool.quit()?;
        if backed.list.lines == list.lines {
            judged = Some((list.clone(), round_eco, timing));
            break;
        }
        list = backed.list;
        info = backed.info;
    }

    // final replay on a fresh start, judged against the bar floors
    let final_dir = folder.join("final");
    let (mut delivered, mut final_eco, mut final_timing) = match judged {
        Some((judged_list, judged_eco, judged_timing)) if judged_list.lines == list.lines => {
            (judged_list, judged_eco, judged_timing)
        }
        _ => replay_and_time(settings, state.start, state.lib, &list, &final_dir, &protected, &mut times)?,
    };
    let mut verdict = judge(&state.floors, &final_timing, state.noise.as_ref());
    verdict.route = near_markers(&final_eco, &info, (MARKER_RADIUS_UM * state.start.dbu as f64) as i64);
    verdict.protected_changed = final_eco.protected_changed();
    let mut status = Status::Passed;

    if !verdict.passes() && !delivered.lines.is_empty() {
        // one repair, then the replay again
        eprintln!("reclaim: final replay: {}; repairing once", verdict.text());
        let repair_dir = folder.join("repair");
        make_dir(&repair_dir)?;
        let mut repair_pool = timers_on_eco(settings, &final_eco, &repair_dir)?;
        let backed = back_off(&mut state, &mut repair_pool, &final_eco, &delivered, &info, final_timing.clone(), &repair_dir.join("backoff"))?;
        repair_pool.quit()?;
        let mut repaired = false;
        if backed.list.lines != delivered.lines {
            let (l, e, t) = replay_and_time(settings, state.start, state.lib, &backed.list, &repair_dir.join("replay"), &protected, &mut times)?;
            let mut again = judge(&state.floors, &t, state.noise.as_ref());
            again.route = near_markers(&e, &backed.info, (MARKER_RADIUS_UM * state.start.dbu as f64) as i64);
            again.protected_changed = e.protected_changed();
            if again.passes() {
                delivered = l;
                final_eco = e;
                final_timing = t;
                repaired = true;
            } else {
                verdict = again;
            }
        }
        if !repaired {
            eprintln!("reclaim: final replay still fails ({}); delivering the last passing list", verdict.text());
            let fallback = last_passing.clone().map(|(l, _)| l).unwrap_or_else(|| ChangeList::new(header.clone(), Vec::new()));
            let kept: HashSet<String> = fallback.lines.iter().map(backoff::line_object).collect();
            for line in &delivered.lines {
                if !kept.contains(&backoff::line_object(line)) {
                    state.declines.push(
                        Decline::new(&backoff::line_object(line), &backoff::line_option(line), "final_replay")
                            .at("-", verdict.text()),
                    );
                }
            }
            let (l, e, t) = match last_passing {
                Some((l, out)) if l.lines == fallback.lines => {
                    let mut pool = timers_on(settings, &out.join("design.odb"), &out.join("slow.spef"), &out.join("fast.spef"), &final_dir)?;
                    let t = read_timings(&mut pool, &final_dir, "fallback")?;
                    pool.quit()?;
                    let report = Eco { out: out.clone(), report: HashMap::new(), issues: RouteIssues::default() };
                    (l, report, t)
                }
                _ => replay_and_time(settings, state.start, state.lib, &fallback, &folder.join("fallback"), &protected, &mut times)?,
            };
            delivered = l;
            final_eco = e;
            final_timing = t;
            status = Status::FellBack;
        }
    }

    // outputs
    copy_outputs(&final_eco.out, &folder)?;
    changes::write(&folder.join("changes.tsv"), &delivered)?;
    let rows = to_rows(&state.declines)?;
    declined::write(&folder.join("declined.tsv"), &rows)?;
    let after = changes::dry_replay(state.start, state.lib, &delivered)?;
    let (leakage_before, macro_before) = summary::leakage(state.start, state.lib);
    let (leakage_after, macro_after) = summary::leakage(&after, state.lib);
    let scenes = state
        .floors
        .scenes
        .iter()
        .enumerate()
        .map(|(s, f)| SceneRow {
            scene: f.scene.name(),
            before: timing::figures(&start.scenes[s].timing),
            after: timing::figures(&final_timing[s]),
        })
        .collect();
    let total = clock.elapsed().as_secs_f64();
    let record = Summary {
        status,
        rounds,
        guard_setup: guards.setup,
        guard_hold: guards.hold,
        leakage_before,
        leakage_after,
        macro_leakage_before: macro_before,
        macro_leakage_after: macro_after,
        area_before: summary::cell_area(state.start, state.lib),
        area_after: summary::cell_area(&after, state.lib),
        scenes,
        edits: edits_by_kind(&delivered),
        declines: declined::counts(&rows).into_iter().map(|(k, v)| (k.to_string(), v)).collect(),
        time_own: (total - times.routing - times.extraction).max(0.0),
        time_routing: times.routing,
        time_extraction: times.extraction,
    };
    summary::write(&folder, &record)?;
    Ok(match status {
        Status::Passed => Outcome::Passed,
        Status::FellBack => Outcome::FellBack,
    })
}

fn replay_and_time(
    settings: &Settings,
    start: &Design,
    lib: &Library,
    list: &ChangeList,
    dir: &Path,
    protected: &Path,
    times: &mut Times,
) -> Result<(ChangeList, Eco, Vec<SceneTiming>)> {
    make_dir(dir)?;
    changes::dry_replay(start, lib, list)?;
    let path = dir.join("changes.tsv");
    changes::write(&path, list)?;
    let done = eco(settings, &path, &dir.join("eco"), false, Some(protected), start.dbu)?;
    times.routing += done.routing_seconds();
    times.extraction += done.number("seconds_extract");
    let mut pool = timers_on_eco(settings, &done, dir)?;
    let timing = read_timings(&mut pool, dir, "replay")?;
    pool.quit()?;
    Ok((list.clone(), done, timing))
}

// ============================================================================
// replay
// ============================================================================

fn check_empty(output: &Path) -> Result<()> {
    if output.exists() {
        let mut entries = fs::read_dir(output).map_err(|e| io_error(output, e))?;
        if entries.next().is_some() {
            return Err(Failure::input(format!("output folder {} is not empty", output.display())));
        }
    }
    Ok(())
}

pub fn replay(settings: &Settings, changes_path: &Path, output: &Path, no_edits: bool) -> Result<Outcome> {
    check_empty(output)?;
    make_dir(output)?;
    let list = changes::read(changes_path)?;
    let dbu = list.header.dbu;
    if !no_edits {
        let done = eco(settings, changes_path, output, false, None, dbu)?;
        eprintln!(
            "reclaim: replayed {} lines: {} DRC markers, {} protected nets changed",
            list.lines.len(),
            done.number("route_violations"),
            done.protected_changed()
        );
        return Ok(Outcome::Passed);
    }

    // reroute the list's nets with no edit, then compare every scene's
    // endpoints with the start's
    let done = eco(settings, changes_path, output, true, None, dbu)?;
    let work = output.join("timing");
    let (start, pool) = open_start(settings, &work)?;
    pool.quit()?;
    let mut pool = timers_on_eco(settings, &done, &work)?;
    let after = read_timings(&mut pool, &work, "replay")?;
    pool.quit()?;
    let scenes: Vec<Scene> = start.scenes.iter().map(|s| s.scene.clone()).collect();
    let before: Vec<(Scene, SceneTiming)> = start.scenes.into_iter().map(|s| (s.scene, s.timing)).collect();
    let after: Vec<(Scene, SceneTiming)> = scenes.into_iter().zip(after).collect();
    let nets = done.number("nets_rerouted") as usize;
    let noise = Noise::measure(&before, &after, &changes_path.to_string_lossy(), nets);
    write_file(&output.join("noise.json"), &noise.to_json())?;
    eprintln!("reclaim: reroute noise {:.3} ps setup, {:.3} ps hold over {} nets", noise.setup, noise.hold, nets);
    Ok(Outcome::Passed)
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn drc_markers_are_centred() {
        let file = std::env::temp_dir().join(format!("reclaim-flow-drc-{}.rpt", std::process::id()));
        fs::write(
            &file,
            "violation type: Short\n    srcs: net1 net2\n    bbox = ( 1.5, 2 ) - ( 2.5, 3 ) on Layer M2\n\
             violation type: Metal Spacing\n    bbox = ( 0, 0 ) - ( 0.1, 0.1 ) on Layer M3\n",
        )
        .unwrap();
        let found = markers(&file, 1000);
        fs::remove_file(&file).ok();
        assert_eq!(found, vec![(2000, 2500), (50, 50)]);
    }

    #[test]
    fn noise_forgives_setup_only() {
        use crate::floors::Guards;
        use crate::model::Endpoint;
        let scene = Scene { mode: "func".into(), corner: "slow".into() };
        let mut t = SceneTiming::default();
        t.endpoints.push(Endpoint { pin: "a/D".into(), setup_slack: Some(5.0), hold_slack: Some(1.0), clock: "c".into() });
        let floors = Floors::new(&[(scene.clone(), t.clone())], 0.0, Guards { setup: 10.0, hold: 5.0 });
        let mut worse = t.clone();
        worse.endpoints[0].setup_slack = Some(4.0);
        worse.endpoints[0].hold_slack = Some(-1.0);
        let noise = Noise {
            setup: 2.0,
            hold: 0.5,
            scenes: vec![floors::SceneNoise {
                scene: "func/slow".into(),
                setup_loss: 2.0,
                hold_loss: 0.5,
                wns_start: 10.0,
                wns_replay: 8.0,
                tns_start: 0.0,
                tns_replay: 0.0,
                ..Default::default()
            }],
            ..Default::default()
        };
        let verdict = judge(&floors, &[worse], Some(&noise));
        assert_eq!(verdict.forgiven, 1);
        assert_eq!(verdict.misses.len(), 1);
        assert!(verdict.misses[0].hold);
    }
}
