// ----------------------------------------------------------------------------
// flow.rs : recovery run, ECO rounds and replay
// ----------------------------------------------------------------------------

use std::cell::RefCell;
use std::collections::{BTreeMap, HashMap, HashSet};
use std::fs;
use std::path::{Path, PathBuf};
use std::process::{Command, Stdio};
use std::time::{Duration, Instant};

use crate::backoff::{self, Context, LineInfo, Marker, RouteIssues};
use crate::batch::{self, Candidate, Outcome as BatchOutcome, Timer, Touched, Tracker};
use crate::buffers::{self, Groups};
use crate::changes::{self, ChangeList, Header};
use crate::declined::{self, Row};
use crate::estimate::{self, CornerData, Estimator, Rc, RouteModel, FAST, SLOW};
use crate::floors::{self, ElectricMiss, EndpointNoise, Floors, Level, Miss, Noise};
use crate::flow_api::{open_start, Outcome};
use crate::graph::{self, Graph};
use crate::model::{Corner, Design, Edit, EditLine, Library, PinDir, Scene, SceneTiming};
use crate::options;
use crate::pool::{scripts_dir, slug, Pool};
use crate::protect::{self, Decline, Patterns, Protection, Role, RoleLimits};
use crate::settings::Settings;
use crate::spef;
use crate::summary::{self, SceneRow, Status, Summary};
use crate::timing;
use crate::tree::{self, TreeContext, TreeSettings};
use crate::{Failure, Result};

// A new or resized cell this close to a cell whose pin lost access is
// taken to block it, um.
const BLOCKING_RADIUS_UM: f64 = 2.0;
// Pins within this much of an endpoint's slack lie on its worst paths, ps.
const CRITICAL_MARGIN: f64 = 3.0;
const BACKOFF_TRIES: usize = 3;
const PASS_BATCHES: usize = 400;
// An option the estimate refuses while its batch already holds others is
// tried again this many times before it is declined.
const RETRIES: u32 = 2;

// Setup pads act on the paths within this much of the endpoint's slack, a
// swap that gains the endpoint less (or less than its need) is no pad, and
// an endpoint takes at most this many pad swaps.
const SETUP_PAD_MARGIN: f64 = 0.5;
const SETUP_PAD_LEAST: f64 = 0.05;
const SETUP_PAD_SWAPS: usize = 8;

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

#[derive(Clone, Debug, Default)]
struct Times {
    routing: f64,
    extraction: f64,
    // each phase's name, wall time, routing and extraction, s
    phases: Vec<(String, f64, f64, f64)>,
}

// The routing and extraction totals when a phase began, and its clock
struct PhaseStart {
    clock: Instant,
    routing: f64,
    extraction: f64,
}

impl Times {
    fn begin(&self) -> PhaseStart {
        PhaseStart {
            clock: Instant::now(),
            routing: self.routing,
            extraction: self.extraction,
        }
    }

    fn end(&mut self, name: &str, start: PhaseStart) {
        self.phases.push((
            name.to_string(),
            start.clock.elapsed().as_secs_f64(),
            self.routing - start.routing,
            self.extraction - start.extraction,
        ));
    }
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

fn openroad(
    settings: &Settings,
    script: &str,
    env: &[(&str, String)],
    log: &Path,
    what: &str,
) -> Result<i32> {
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
    let child = command.spawn().map_err(|e| {
        Failure::session(format!(
            "{} could not start {}: {}",
            what,
            settings.openroad.display(),
            e
        ))
    })?;
    wait_for(child, settings.timeout, what, log)
}

// Pins named by the router's DRT-1231 errors, as inst/pin
fn access_terms(log: &str) -> Vec<String> {
    let mut terms = Vec::new();
    for line in log.lines() {
        let Some(rest) = line.split("[ERROR DRT-1231] Pin ").nth(1) else {
            continue;
        };
        let Some(term) = rest.split_whitespace().next() else {
            continue;
        };
        if !terms.iter().any(|t| t == term) {
            terms.push(term.to_string());
        }
    }
    terms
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
        return Err(Failure::session(format!(
            "the canonical dump exited with {}; see {}",
            code,
            log.display()
        )));
    }
    let print = changes::fingerprint(&dump)?;
    let _ = fs::remove_file(&dump);
    Ok(print)
}

// Words of a Tcl list as eco.tcl writes them, braces, quotes and
// backslashes undone, so that escaped net names come back whole.
pub(crate) fn tcl_words(text: &str) -> std::result::Result<Vec<String>, String> {
    let mut words = Vec::new();
    let mut chars = text.chars().peekable();
    let unescape = |c: char| match c {
        'n' => '\n',
        't' => '\t',
        'r' => '\r',
        other => other,
    };
    loop {
        while chars.peek().is_some_and(|c| c.is_whitespace()) {
            chars.next();
        }
        let Some(&first) = chars.peek() else {
            return Ok(words);
        };
        let mut word = String::new();
        match first {
            '{' => {
                chars.next();
                let mut depth = 1;
                loop {
                    match chars.next() {
                        None => return Err(format!("unbalanced brace in '{}'", text)),
                        Some('\\') => {
                            word.push('\\');
                            if let Some(c) = chars.next() {
                                word.push(c);
                            }
                        }
                        Some('{') => {
                            depth += 1;
                            word.push('{');
                        }
                        Some('}') => {
                            depth -= 1;
                            if depth == 0 {
                                break;
                            }
                            word.push('}');
                        }
                        Some(c) => word.push(c),
                    }
                }
            }
            '"' => {
                chars.next();
                loop {
                    match chars.next() {
                        None => return Err(format!("unbalanced quote in '{}'", text)),
                        Some('\\') => word.extend(chars.next().map(unescape)),
                        Some('"') => break,
                        Some(c) => word.push(c),
                    }
                }
            }
            _ => {
                while let Some(&c) = chars.peek() {
                    if c.is_whitespace() {
                        break;
                    }
                    chars.next();
                    if c == '\\' {
                        word.extend(chars.next().map(unescape));
                    } else {
                        word.push(c);
                    }
                }
            }
        }
        if chars.peek().is_some_and(|c| !c.is_whitespace()) {
            return Err(format!(
                "list element in '{}' is followed by '{}'",
                text,
                chars.peek().unwrap()
            ));
        }
        words.push(word);
    }
}

// Rows of eco.tsv that every session writes
const COUNT_ROWS: [&str; 21] = [
    "lines",
    "instances_before",
    "cells_before",
    "instances_after",
    "cells_after",
    "protected_nets",
    "access_retries",
    "nets_rerouted",
    "nets_held",
    "pin_access_copied",
    "pin_access_cleared",
    "router_violations",
    "markers_before_repair",
    "repair_markers",
    "repair_failed",
    "repair_taken",
    "repair_pass_limit",
    "repair_passes",
    "repair_access_retries",
    "route_violations",
    "protected_changed",
];
const LIST_ROWS: [&str; 7] = [
    "rerouted_nets",
    "nets_rerouted_extra",
    "nets_ripped",
    "blocked_pins",
    "nets_unrouted",
    "protected_changed_nets",
    "repair_nets",
];

// Session phases that count as routing. Extraction is timed apart, and
// eco.tcl runs it only with RECLAIM_RULES set, which the tool always sets,
// so its time is required as well.
const ROUTING_PHASES: [&str; 5] = ["read", "edit", "route", "write", "check"];

// Rows that eco.tcl writes only where their step ran, so an absent one is
// read as the step not run: legalization (a new or resized cell left in
// place), moves off held wires (held wires too), a checked repair pass.
// Where present they must parse.
const SOMETIMES_COUNTS: [&str; 4] = [
    "fillers_cleared",
    "cells_moved",
    "cells_off_held",
    "repair_markers_after",
];
const SOMETIMES_LISTS: [&str; 1] = ["cells_on_held"];
const SOMETIMES_PHASES: [&str; 2] = ["legalize", "repair"];

#[derive(Default)]
struct Eco {
    out: PathBuf,
    report: HashMap<String, String>,
    issues: RouteIssues,
    no_edits: bool,
    // rerouted nets that the session left without a wire
    unrouted: Vec<String>,
    protected_changed: usize,
    placement_legal: bool,
    repair_failed: usize,
    routing_seconds: f64,
    extract_seconds: f64,
}

impl Eco {
    // Net names of a report row; a missing or unreadable row is an error
    fn names(&self, key: &str) -> Result<Vec<String>> {
        let path = self.out.join("eco.tsv");
        let value = self
            .report
            .get(key)
            .ok_or_else(|| Failure::session(format!("{} has no {}", path.display(), key)))?;
        tcl_words(value)
            .map_err(|m| Failure::session(format!("{}: {}: {}", path.display(), key, m)))
    }

    // Every net whose wire the session destroyed and routed again, the
    // reroutes after DRT-1231 included, sorted
    fn rerouted(&self) -> Result<Vec<String>> {
        let mut nets = self.names("rerouted_nets")?;
        nets.extend(self.names("nets_ripped")?);
        nets.extend(self.names("nets_rerouted_extra")?);
        nets.sort();
        nets.dedup();
        Ok(nets)
    }

    fn protected_changed(&self) -> usize {
        self.protected_changed
    }

    // 1 when the session found the placement illegal
    fn placement_fault(&self) -> usize {
        usize::from(!self.placement_legal)
    }

    // The repair is a detailed route in a session of its own, which extracts
    // its result as well, so it counts as routing.
    fn routing_seconds(&self) -> f64 {
        self.routing_seconds
    }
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
fn eco(
    settings: &Settings,
    list: &Path,
    out: &Path,
    no_edits: bool,
    protected: Option<&Path>,
) -> Result<Eco> {
    make_dir(out)?;
    let mut libs: Vec<String> = settings
        .liberty_of("slow")
        .iter()
        .map(|f| f.path.to_string_lossy().to_string())
        .collect();
    libs.extend(
        settings
            .macro_liberty
            .iter()
            .map(|p| p.to_string_lossy().to_string()),
    );
    let mut env = vec![
        ("RECLAIM_ODB", settings.odb.to_string_lossy().to_string()),
        ("RECLAIM_CHANGES", list.to_string_lossy().to_string()),
        ("RECLAIM_OUT", out.to_string_lossy().to_string()),
        (
            "RECLAIM_RULES",
            settings.extract_rules.to_string_lossy().to_string(),
        ),
        (
            "RECLAIM_SPEF_CORNERS",
            format!(
                "slow {} fast {}",
                settings.extract_slow, settings.extract_fast
            ),
        ),
        ("RECLAIM_MIN_LAYER", settings.min_layer.clone()),
        ("RECLAIM_CLOCK_MIN_LAYER", settings.clock_min_layer.clone()),
        ("RECLAIM_FILL_WINDOW", settings.fill_window.to_string()),
        ("RECLAIM_MAX_LAYER", settings.max_layer.clone()),
        ("RECLAIM_FILL", settings.fill.join(" ")),
        ("RECLAIM_THREADS", settings.route_threads.to_string()),
        ("RECLAIM_ROUTE_RETRIES", settings.route_retries.to_string()),
        ("RECLAIM_REPAIR_PASSES", settings.repair_passes.to_string()),
        ("RECLAIM_HOLD", settings.route_hold.clone()),
        (
            "RECLAIM_NO_EDITS",
            if no_edits { "1" } else { "0" }.to_string(),
        ),
        ("RECLAIM_LIBS", libs.join(" ")),
    ];
    if settings.route_adjustment > 0.0 {
        env.push(("RECLAIM_LAYER_ADJUST", settings.route_adjustment.to_string()));
    }
    if let Some(p) = protected {
        env.push(("RECLAIM_PROTECTED_NETS", p.to_string_lossy().to_string()));
    }
    let log = out.join("eco.log");
    let mut terms: Vec<String> = Vec::new();
    let mut attempt = 0;
    let code = loop {
        let mut session_env = env.clone();
        if !terms.is_empty() {
            let path = out.join("access_terms.txt");
            write_file(&path, &(terms.join("\n") + "\n"))?;
            session_env.push(("RECLAIM_ACCESS_TERMS", path.to_string_lossy().to_string()));
            session_env.push(("RECLAIM_ACCESS_RETRY", attempt.to_string()));
        }
        let code = openroad(settings, "eco.tcl", &session_env, &log, "the ECO session")?;
        if code != 3 || attempt >= settings.route_retries {
            break code;
        }

        // DRT-1231: the pins come from the router's messages in the log
        let text = fs::read_to_string(&log).map_err(|e| io_error(&log, e))?;
        let found = access_terms(&text);
        let before = terms.len();
        for term in found {
            if !terms.contains(&term) {
                terms.push(term);
            }
        }
        if terms.len() == before {
            break code;
        }
        attempt += 1;
        let kept = out.join(format!("eco.{}.log", attempt));
        fs::rename(&log, &kept).map_err(|e| io_error(&kept, e))?;
        eprintln!(
            "reclaim: DRT-1231 on {} pins; ECO session again ({} of {})",
            terms.len(),
            attempt,
            settings.route_retries
        );
    };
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
        5 => {
            return Err(Failure::replay(format!(
                "the change list does not replay: {}",
                tail()
            )))
        }
        3 => {
            return Err(Failure::session(format!(
                "the ECO session's detailed route stopped on a pin without access point after {} retries: {}; see {}",
                attempt,
                terms.join(" "),
                log.display()
            )))
        }
        2 => {
            return Err(Failure::input(format!(
                "the ECO session refused its inputs: {}",
                tail()
            )))
        }
        _ => {
            return Err(Failure::session(format!(
                "the ECO session exited with {}: {}; see {}",
                code,
                tail(),
                log.display()
            )))
        }
    }

    let done = read_eco(out)?;
    if done.no_edits != no_edits {
        return Err(Failure::session(format!(
            "{}: mode {} for a session run {}",
            out.join("eco.tsv").display(),
            if done.no_edits { "no_edits" } else { "edits" },
            if no_edits { "without edits" } else { "with edits" }
        )));
    }
    for file in ["design.odb", "slow.spef", "fast.spef"] {
        if !out.join(file).is_file() {
            return Err(Failure::session(format!(
                "the ECO session wrote no {}",
                out.join(file).display()
            )));
        }
    }
    Ok(done)
}

// The report of an ECO session (eco.tsv) and the routing issues it names.
// Every row that the session always writes must be there and parse.
fn read_eco(out: &Path) -> Result<Eco> {
    let report_path = out.join("eco.tsv");
    let text = fs::read_to_string(&report_path).map_err(|e| io_error(&report_path, e))?;
    let fault = |message: String| Failure::session(format!("{}: {}", report_path.display(), message));

    // rows
    let mut lines = text.lines();
    if lines.next() != Some("key\tvalue") {
        return Err(fault("the first line is not the key and value header".into()));
    }
    let mut report = HashMap::new();
    for (n, line) in lines.enumerate() {
        let Some((key, value)) = line.split_once('\t') else {
            return Err(fault(format!("line {} is not a key and value row: '{}'", n + 2, line)));
        };
        if report.insert(key.to_string(), value.to_string()).is_some() {
            return Err(fault(format!("line {} gives {} a second time", n + 2, key)));
        }
    }

    // values by kind
    let value = |key: &str| -> Result<&String> {
        report
            .get(key)
            .ok_or_else(|| Failure::session(format!("{} has no {}", report_path.display(), key)))
    };
    let count = |key: &str| -> Result<usize> {
        let text = value(key)?;
        text.parse()
            .map_err(|_| fault(format!("{} '{}' is not a count", key, text)))
    };
    let list = |key: &str| -> Result<Vec<String>> {
        tcl_words(value(key)?).map_err(|m| fault(format!("{}: {}", key, m)))
    };
    let seconds = |phase: &str| -> Result<f64> {
        let key = format!("seconds_{}", phase);
        let text = value(&key)?;
        match text.parse::<f64>() {
            Ok(s) if s.is_finite() && s >= 0.0 => Ok(s),
            _ => Err(fault(format!("{} '{}' is not a time", key, text))),
        }
    };
    let present = |key: &str| report.contains_key(key);

    for key in COUNT_ROWS.iter().chain(SOMETIMES_COUNTS.iter().filter(|k| present(k))) {
        count(key)?;
    }
    for key in LIST_ROWS.iter().chain(SOMETIMES_LISTS.iter().filter(|k| present(k))) {
        list(key)?;
    }
    let no_edits = match value("mode")?.as_str() {
        "edits" => false,
        "no_edits" => true,
        other => return Err(fault(format!("mode '{}' is neither edits nor no_edits", other))),
    };
    let placement_legal = match value("check_placement")?.as_str() {
        "ok" => true,
        text if text.starts_with("fail:") => false,
        text => return Err(fault(format!("check_placement '{}' is neither ok nor fail:", text))),
    };
    let mut routing_seconds = 0.0;
    for phase in ROUTING_PHASES {
        routing_seconds += seconds(phase)?;
    }
    for phase in SOMETIMES_PHASES {
        if present(&format!("seconds_{}", phase)) {
            routing_seconds += seconds(phase)?;
        }
    }
    let extract_seconds = seconds("extract")?;

    // protected wires
    let protected_changed = count("protected_changed")?;
    let changed_nets = list("protected_changed_nets")?;
    if changed_nets.len() != protected_changed {
        return Err(fault(format!(
            "protected_changed is {} and protected_changed_nets names {}",
            protected_changed,
            changed_nets.len()
        )));
    }

    // A pin of a new or resized cell under held metal of another net: the
    // pin's own net is blamed, so the edit that put the cell there reverts.
    let mut blocked = list("nets_rerouted_extra")?;
    for entry in list("blocked_pins")? {
        let fields = tcl_words(&entry).map_err(|m| fault(format!("blocked_pins: {}", m)))?;
        match fields.get(1) {
            Some(net) if fields.len() >= 3 => blocked.push(net.clone()),
            _ => return Err(fault(format!("blocked_pins entry without its net: {}", entry))),
        }
    }
    blocked.sort();
    blocked.dedup();

    // markers, which must agree with their count
    let markers = count("route_violations")?;
    let violations = backoff::parse_markers(value("drc_markers")?)
        .map_err(|m| fault(format!("drc_markers: {}", m)))?;
    if violations.len() != markers {
        return Err(fault(format!(
            "lists {} DRC markers where route_violations is {}",
            violations.len(),
            markers
        )));
    }

    let unrouted = list("nets_unrouted")?;
    let repair_failed = count("repair_failed")?;
    Ok(Eco {
        out: out.to_path_buf(),
        issues: RouteIssues {
            start_markers: Vec::new(),
            violations,
            blocked,
        },
        no_edits,
        unrouted,
        protected_changed,
        placement_legal,
        repair_failed,
        routing_seconds,
        extract_seconds,
        report,
    })
}

fn timers_on(
    settings: &Settings,
    odb: &Path,
    slow: &Path,
    fast: &Path,
    folder: &Path,
) -> Result<Pool> {
    let mut moved = settings.clone();
    moved.odb = odb.to_path_buf();
    moved.slow_spef = slow.to_path_buf();
    moved.fast_spef = fast.to_path_buf();
    let mut pool = Pool::start(&moved, folder)?;
    pool.each_ok(|_| "ready".to_string())?;
    Ok(pool)
}

fn timers_on_eco(settings: &Settings, eco: &Eco, folder: &Path) -> Result<Pool> {
    timers_on(
        settings,
        &eco.out.join("design.odb"),
        &eco.out.join("slow.spef"),
        &eco.out.join("fast.spef"),
        folder,
    )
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

// Every endpoint, but the pin timing of a list of pins and nets only
fn read_touched(pool: &mut Pool, dir: &Path, list: &Path) -> Result<Vec<SceneTiming>> {
    make_dir(dir)?;
    let pin_file = |scene: &str| dir.join(format!("pins_batch_{}.tsv", slug(scene)));
    let endpoint_file = |scene: &str| dir.join(format!("endpoints_batch_{}.tsv", slug(scene)));
    pool.each_ok(|s| format!("dump_pins {} {}", pin_file(s).display(), list.display()))?;
    pool.each_ok(|s| format!("endpoints {}", endpoint_file(s).display()))?;
    pool.scenes()
        .iter()
        .map(|s| timing::read_scene(&pin_file(s), &endpoint_file(s)))
        .collect()
}

// ============================================================================
// Timers as one
// ============================================================================

fn output_pins(lib: &Library) -> HashSet<String> {
    let mut names = HashSet::new();
    for (m, _) in lib.masters.iter().enumerate() {
        if let Some(view) = graph::timing_view(lib, m) {
            names.extend(
                view.pins
                    .iter()
                    .filter(|p| p.dir == PinDir::Output)
                    .map(|p| p.name.clone()),
            );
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
        self.pool
            .each_ok(|_| format!("{} {}", command, path.display()))?;
        Ok(())
    }

    fn direction(&self, pin: &str) -> PinDir {
        if let Some(p) = self.design.find_pin(pin) {
            return if self.design.is_driver(p) {
                PinDir::Output
            } else {
                PinDir::Input
            };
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
                .map(
                    |(name, rcs)| match self.start.original(corner, name, &rcs[corner]) {
                        Some(net) => net.clone(),
                        None => estimate::to_spef(name, &rcs[corner], &|p| self.direction(p)),
                    },
                )
                .collect();
            let refs: Vec<&spef::NetRc> = spef_nets.iter().collect();
            let path = self.file(
                if corner == SLOW {
                    "annotate_slow"
                } else {
                    "annotate_fast"
                },
                "spef",
            );
            write_file(&path, &spef::format(&self.design.top, &refs))?;
            files.push(path);
        }
        self.pool.each_ok(|scene| {
            let file = if scene.ends_with("/fast") {
                &files[1]
            } else {
                &files[0]
            };
            format!("annotate {}", file.display())
        })?;
        Ok(())
    }

    fn unannotated(&mut self) -> Result<HashSet<String>> {
        let dir = self.dir.clone();
        let file = |scene: &str| dir.join(format!("unannotated_{}.txt", slug(scene)));
        self.pool
            .each_ok(|s| format!("unannotated {}", file(s).display()))?;
        let mut nets = HashSet::new();
        for scene in self.pool.scenes() {
            let path = file(&scene);
            let text = fs::read_to_string(&path).map_err(|e| io_error(&path, e))?;
            nets.extend(
                text.lines()
                    .map(str::trim)
                    .filter(|l| !l.is_empty())
                    .map(str::to_string),
            );
        }
        Ok(nets)
    }

    fn timing(&mut self) -> Result<Vec<SceneTiming>> {
        let dir = self.dir.clone();
        read_timings(self.pool, &dir, "batch")
    }

    fn timing_of(&mut self, touched: &Touched) -> Result<Vec<SceneTiming>> {
        let mut list = String::new();
        for pin in &touched.pins {
            list.push_str(&format!("pin {}\n", pin));
        }
        for net in &touched.nets {
            list.push_str(&format!("net {}\n", net));
        }
        let path = self.file("touched", "txt");
        write_file(&path, &list)?;
        let dir = self.dir.clone();
        read_touched(self.pool, &dir, &path)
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
        Ok(Parasitics {
            models: [slow, fast],
            originals: [slow_nets, fast_nets],
        })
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
        let name = if design.net(&net.name).is_some() {
            net.name.clone()
        } else {
            estimate::spef_unescape(&net.name)
        };
        if design.net(&name).is_none() {
            continue;
        }
        model
            .nets
            .insert(name.clone(), estimate::from_spef(&net, &pin_of));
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
    accepted: Vec<Miss>,
    route: usize,
    // rerouted nets left without a wire
    unrouted: usize,
    protected_changed: usize,
}

impl Verdict {
    fn passes(&self) -> bool {
        self.misses.is_empty()
            && self.electric.is_empty()
            && self.route == 0
            && self.unrouted == 0
            && self.protected_changed == 0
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
            parts.push(format!(
                "{} slew, capacitance or fanout misses",
                self.electric.len()
            ));
        }
        if self.route > 0 {
            parts.push(format!("{} routing or placement faults", self.route));
        }
        if self.unrouted > 0 {
            parts.push(format!("{} rerouted nets left without a wire", self.unrouted));
        }
        if self.protected_changed > 0 {
            parts.push(format!("{} protected nets changed", self.protected_changed));
        }
        parts.join("; ")
    }
}

// DRC markers of the start, from a session that writes the start again
// with no edit and checks it as it checks a round. It runs only once a
// routed list shows a marker, and once a run.
struct StartRoute {
    dir: PathBuf,
    header: Header,
    markers: Option<Vec<Marker>>,
}

impl StartRoute {
    fn markers(&mut self, settings: &Settings, times: &mut Times) -> Result<&[Marker]> {
        if self.markers.is_none() {
            make_dir(&self.dir)?;
            let path = self.dir.join("changes.tsv");
            changes::write(&path, &ChangeList::new(self.header.clone(), Vec::new()))?;
            let done = eco(settings, &path, &self.dir.join("eco"), true, None)?;
            times.routing += done.routing_seconds();
            times.extraction += done.extract_seconds;
            eprintln!(
                "reclaim: the start has {} DRC markers",
                done.issues.violations.len()
            );
            self.markers = Some(done.issues.violations);
        }
        Ok(self.markers.as_deref().unwrap_or_default())
    }

    // A routed result's routing issues, with the start's markers where the
    // result has any marker to compare
    fn issues(
        &mut self,
        settings: &Settings,
        eco_run: &Eco,
        times: &mut Times,
    ) -> Result<RouteIssues> {
        let mut issues = eco_run.issues.clone();
        if !issues.violations.is_empty() {
            issues.start_markers = self.markers(settings, times)?.to_vec();
        }
        Ok(issues)
    }
}

// DRC markers of a routed result that are not the start's
fn new_violations(issues: &RouteIssues) -> usize {
    backoff::new_markers(&issues.violations, &issues.start_markers).len()
}

// What a reroute with no edit may move in each scene: one endpoint's setup
// and hold slack, and the scene's WNS and TNS. Before the noise is measured
// the guards stand in for it.
struct Allowance {
    setup: Vec<f64>,
    hold: Vec<f64>,
    wns: Vec<f64>,
    tns: Vec<f64>,
}

fn allowance(floors: &Floors, noise: Option<&Noise>) -> Allowance {
    let n = floors.scenes.len();
    let g = floors.guards;
    let mut a = Allowance {
        setup: vec![g.setup; n],
        hold: vec![g.hold; n],
        wns: vec![g.setup; n],
        tns: vec![g.setup; n],
    };
    if let Some(noise) = noise {
        for (s, f) in floors.scenes.iter().enumerate() {
            if let Some(row) = noise.scene(&f.scene.name()) {
                a.setup[s] = row.setup_loss;
                a.hold[s] = row.hold_loss;
                a.wns[s] = row.wns_move().max(0.0);
                a.tns[s] = row.tns_move().max(0.0);
            }
        }
    }
    a
}

// Which endpoints an edit of the list can have moved: those whose fan-in
// cone holds a cell or net that a line names.
struct Blame {
    graph: Graph,
    touched: Vec<bool>,
}

impl Blame {
    fn new(start: &Design, lib: &Library, list: &ChangeList) -> Result<Blame> {
        let design = changes::dry_replay(start, lib, list)?;
        let graph = Graph::build(&design, lib);
        let mut insts = HashSet::new();
        let mut nets = HashSet::new();
        for line in &list.lines {
            match &line.edit {
                Edit::Swap { inst, .. } | Edit::Resize { inst, .. } => {
                    insts.insert(inst.clone());
                }
                Edit::RemoveBuffer { kept_net, .. } => {
                    nets.insert(kept_net.clone());
                }
                Edit::InsertBuffer {
                    inst,
                    driving_net,
                    new_net,
                    ..
                } => {
                    insts.insert(inst.clone());
                    nets.insert(driving_net.clone());
                    nets.insert(new_net.clone());
                }
                Edit::Reroute { net } => {
                    nets.insert(net.clone());
                }
            }
        }
        let touched = (0..design.pins.len())
            .map(|p| {
                let on_inst = design.pins[p]
                    .inst
                    .is_some_and(|i| insts.contains(&design.instances[i].name));
                let net = design.pin_net[p];
                on_inst || (net != crate::design::NO_NET && nets.contains(&design.nets[net].name))
            })
            .collect();
        Ok(Blame { graph, touched })
    }

    fn caused(&self, endpoint: &str) -> bool {
        let Some(pin) = self.graph.pin(endpoint) else {
            return true;
        };
        let cone = self.graph.fanin_cone(&[pin]);
        cone.iter().zip(&self.touched).any(|(&c, &t)| c && t)
    }
}

// The rounds' judgement. A miss below the bar is let pass as noise only
// where no edit can have caused it, its fall is within one endpoint's noise
// and its scene's WNS and TNS are within theirs. Hold is let pass this way
// only at an endpoint that already failed hold at the start.
fn judge(floors: &Floors, timings: &[SceneTiming], allow: &Allowance, blame: &Blame) -> Verdict {
    let tolerance = floors::TOLERANCE;
    let mut verdict = Verdict::default();
    for (s, t) in timings.iter().enumerate() {
        let scene = &floors.scenes[s];
        let (wns, tns) = floors::wns_tns(t);
        let scene_ok = wns >= scene.wns - allow.wns[s] - tolerance
            && tns >= scene.tns - allow.tns[s] - tolerance;
        for m in floors.endpoint_misses(s, t, Level::Bar) {
            let start = scene.endpoints.get(&m.pin).and_then(|e| {
                if m.hold {
                    e.hold_start
                } else {
                    e.setup_start
                }
            });
            let fall = start.map(|x| x - m.slack).unwrap_or(f64::INFINITY);
            let noise = if m.hold {
                start.is_some_and(|x| x < 0.0) && fall <= allow.hold[s] + tolerance
            } else {
                scene_ok && fall <= allow.setup[s] + tolerance
            };
            if noise && !blame.caused(&m.pin) {
                verdict.forgiven += 1;
            } else {
                verdict.misses.push(m);
            }
        }
        verdict.electric.extend(floors.electric_misses(s, t));
    }
    verdict
}

// What the final replay's setup may lose in a scene: its WNS and TNS as far
// as the no-edit reroute of the same nets moved them, either way, and each
// endpoint as far as that reroute moved it. Before the noise is measured
// the setup guard stands in, and a scene that the measured noise does not
// name is allowed nothing.
#[derive(Clone, Copy, Debug, PartialEq)]
struct SetupAllowance {
    wns: f64,
    tns: f64,
}

struct FinalAllowance {
    scenes: Vec<Option<SetupAllowance>>,
    // the size of each endpoint's measured setup move by scene, or None
    // where the guard stands in for it
    losses: Vec<Option<HashMap<String, f64>>>,
    guard: f64,
}

impl FinalAllowance {
    fn endpoint(&self, scene: usize, pin: &str) -> f64 {
        match &self.losses[scene] {
            Some(losses) => losses.get(pin).copied().unwrap_or(0.0),
            None => self.guard,
        }
    }
}

fn setup_allowance(floors: &Floors, noise: Option<&Noise>) -> FinalAllowance {
    let guard = floors.guards.setup;
    let mut allow = FinalAllowance {
        scenes: Vec::new(),
        losses: Vec::new(),
        guard,
    };
    for f in &floors.scenes {
        match noise {
            Some(noise) => {
                let row = noise.scene(&f.scene.name());
                let scene = row.and_then(|r| {
                    let (wns, tns) = (r.wns_move(), r.tns_move());
                    (wns.is_finite() && tns.is_finite()).then_some(SetupAllowance { wns, tns })
                });
                allow.scenes.push(scene);
                allow.losses.push(Some(
                    row.map(|r| r.moves.iter().map(|(p, m)| (p.clone(), m.0.abs())).collect())
                        .unwrap_or_default(),
                ));
            }
            None => {
                allow.scenes.push(Some(SetupAllowance {
                    wns: guard,
                    tns: guard,
                }));
                allow.losses.push(None);
            }
        }
    }
    allow
}

// The final judgement. The requirement on setup is stated on each scene's
// WNS and TNS, so a setup miss is accepted only in a scene whose WNS and TNS
// stay within their allowance, and only where the endpoint fell no further
// than the no-edit reroute moved it. Hold and electrical misses are never
// accepted.
fn judge_replay(floors: &Floors, timings: &[SceneTiming], allow: &FinalAllowance) -> Verdict {
    let tolerance = floors::TOLERANCE;
    let mut verdict = Verdict::default();
    for (s, t) in timings.iter().enumerate() {
        let scene = &floors.scenes[s];
        let (wns, tns) = floors::wns_tns(t);
        let within = allow.scenes[s].is_some_and(|a| {
            wns >= scene.wns - a.wns - tolerance && tns >= scene.tns - a.tns - tolerance
        });
        for m in floors.endpoint_misses(s, t, Level::Bar) {
            let fall = scene
                .endpoints
                .get(&m.pin)
                .and_then(|e| e.setup_start)
                .map(|start| start - m.slack)
                .unwrap_or(f64::INFINITY);
            if within && !m.hold && fall <= allow.endpoint(s, &m.pin) + tolerance + floors::ROUNDING {
                verdict.accepted.push(m);
            } else {
                verdict.misses.push(m);
            }
        }
        verdict.electric.extend(floors.electric_misses(s, t));
    }
    verdict
}

// Setup endpoints that the delivered result leaves below their bar floor,
// with the allowance that accepted them, for the summary.
struct Acceptance {
    allowance: Vec<(String, Option<SetupAllowance>)>,
    endpoints: Vec<(String, Miss, f64)>,
    // endpoints whose guard a per-endpoint noise file raised, and those
    // whose measured loss passed their guard with the largest excess
    raised: usize,
    below_noise: (usize, f64),
    setup_pads: SetupPadCount,
}

fn add_acceptance(folder: &Path, acceptance: &Acceptance) -> Result<()> {
    let json_path = folder.join("summary.json");
    let text = fs::read_to_string(&json_path).map_err(|e| io_error(&json_path, e))?;
    let mut value: serde_json::Value = serde_json::from_str(&text)
        .map_err(|e| Failure::session(format!("{}: {}", json_path.display(), e)))?;
    let round = |x: f64| (x * 1000.0).round() / 1000.0;
    let mut allowance = serde_json::Map::new();
    for (scene, a) in &acceptance.allowance {
        let entry = match a {
            Some(a) => serde_json::json!({ "wns": round(a.wns), "tns": round(a.tns) }),
            None => serde_json::Value::Null,
        };
        allowance.insert(scene.clone(), entry);
    }
    let endpoints: Vec<serde_json::Value> = acceptance
        .endpoints
        .iter()
        .map(|(scene, m, loss)| {
            serde_json::json!({
                "scene": scene,
                "endpoint": m.pin,
                "slack": round(m.slack),
                "bar": round(m.floor),
                "loss": round(*loss),
            })
        })
        .collect();
    if let Some(object) = value.as_object_mut() {
        object.insert(
            "noise_allowance".into(),
            serde_json::Value::Object(allowance),
        );
        object.insert("noise_accepted".into(), serde_json::Value::Array(endpoints));
        let pads = &acceptance.setup_pads;
        object.insert(
            "setup_pads".into(),
            serde_json::json!({
                "endpoints": pads.endpoints,
                "reached": pads.reached,
                "lines": pads.lines,
                "leakage": round(pads.leakage),
            }),
        );
        if let Some(guards) = object.get_mut("guards").and_then(|g| g.as_object_mut()) {
            guards.insert("endpoints_raised".into(), acceptance.raised.into());
            guards.insert(
                "below_noise".into(),
                serde_json::json!({
                    "endpoints": acceptance.below_noise.0,
                    "worst": round(acceptance.below_noise.1),
                }),
            );
        }
    }
    let pretty = serde_json::to_string_pretty(&value).unwrap_or_default();
    write_file(&json_path, &format!("{}\n", pretty))?;

    let text_path = folder.join("summary.txt");
    let mut text = fs::read_to_string(&text_path).map_err(|e| io_error(&text_path, e))?;
    text.push_str("\nSetup allowed by reroute noise (ps)\n");
    text.push_str(&format!("{:<12} {:>12} {:>12}\n", "scene", "WNS", "TNS"));
    for (scene, a) in &acceptance.allowance {
        match a {
            Some(a) => text.push_str(&format!("{:<12} {:>12.3} {:>12.3}\n", scene, a.wns, a.tns)),
            None => text.push_str(&format!("{:<12} {:>12} {:>12}\n", scene, "-", "-")),
        }
    }
    text.push_str(&format!(
        "\nSetup endpoints below their bar floor, accepted as noise: {}\n",
        acceptance.endpoints.len()
    ));
    if !acceptance.endpoints.is_empty() {
        text.push_str(&format!(
            "{:<12} {:<40} {:>12} {:>12} {:>12}\n",
            "scene", "endpoint", "slack", "bar", "own loss"
        ));
        for (scene, m, loss) in &acceptance.endpoints {
            text.push_str(&format!(
                "{:<12} {:<40} {:>12.3} {:>12.3} {:>12.3}\n",
                scene, m.pin, m.slack, m.floor, loss
            ));
        }
    }
    text.push_str(&format!(
        "\nGuards raised to their own measured loss: {} endpoints\n\
         Endpoints whose loss in the final no-edit reroute passed their guard: {} (worst by {:.3} ps)\n",
        acceptance.raised, acceptance.below_noise.0, acceptance.below_noise.1
    ));
    let pads = &acceptance.setup_pads;
    text.push_str(&format!(
        "Setup pads: {} endpoint and scene pairs under the pad, {} reached; {} swaps adding {:.3} nW in the passes\n",
        pads.endpoints, pads.reached, pads.lines, pads.leakage
    ));
    write_file(&text_path, &text)
}

// Own work, routing and extraction of each phase, for the summary. Own work
// is the phase's wall time less the routing and extraction inside it.
fn add_phases(folder: &Path, phases: &[(String, f64, f64, f64)]) -> Result<()> {
    let json_path = folder.join("summary.json");
    let text = fs::read_to_string(&json_path).map_err(|e| io_error(&json_path, e))?;
    let mut value: serde_json::Value = serde_json::from_str(&text)
        .map_err(|e| Failure::session(format!("{}: {}", json_path.display(), e)))?;
    let round = |x: f64| (x * 10.0).round() / 10.0;
    let rows: Vec<serde_json::Value> = phases
        .iter()
        .map(|(name, wall, routing, extraction)| {
            serde_json::json!({
                "phase": name,
                "wall": round(*wall),
                "own": round((wall - routing - extraction).max(0.0)),
                "routing": round(*routing),
                "extraction": round(*extraction),
            })
        })
        .collect();
    if let Some(time) = value.get_mut("time").and_then(|t| t.as_object_mut()) {
        time.insert("phases".into(), serde_json::Value::Array(rows));
    }
    let pretty = serde_json::to_string_pretty(&value).unwrap_or_default();
    write_file(&json_path, &format!("{}\n", pretty))?;

    let text_path = folder.join("summary.txt");
    let mut text = fs::read_to_string(&text_path).map_err(|e| io_error(&text_path, e))?;
    text.push_str("\nTime by phase (s)\n");
    text.push_str(&format!(
        "{:<36} {:>9} {:>9} {:>9} {:>10}\n",
        "phase", "wall", "own", "routing", "extraction"
    ));
    for (name, wall, routing, extraction) in phases {
        text.push_str(&format!(
            "{:<36} {:>9.0} {:>9.0} {:>9.0} {:>10.0}\n",
            name,
            wall,
            (wall - routing - extraction).max(0.0),
            routing,
            extraction
        ));
    }
    write_file(&text_path, &text)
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
    start_rc: &'a Parasitics,
    overlay: [RouteModel; 2],
    timing: Vec<SceneTiming>,
    lines: Vec<EditLine>,
    info: Vec<LineInfo>,
    declines: Vec<Decline>,
    declined_options: HashSet<(String, String)>,
    declined_removals: HashSet<String>,
    // endpoints that get no pad, and pad options declined for an endpoint
    declined_pads: RefCell<HashSet<String>>,
    declined_pad_options: HashSet<(String, String)>,
    // setup pads: endpoints declined, options declined for an endpoint,
    // padded cells and what the step did
    declined_setup_pads: HashSet<String>,
    declined_setup_pad_options: HashSet<(String, String)>,
    padded_cells: HashSet<String>,
    hold_padded: HashSet<String>,
    setup_pad_swaps: HashMap<String, usize>,
    setup_pads: SetupPadCount,
    retries: HashMap<String, u32>,
    groups: Groups,
    // driver pins of the rebuilt trees still waiting for a batch
    tree_drivers: Option<HashSet<String>>,
    outputs: HashSet<String>,
    batch_count: usize,
}

enum Pass {
    Trees,
    Removals,
    Hold,
    SetupPads,
    Pads,
    Options,
}

// What the setup pad step did, for the summary
#[derive(Clone, Copy, Debug, Default)]
struct SetupPadCount {
    endpoints: usize,
    reached: usize,
    lines: usize,
    leakage: f64,
}

impl Pass {
    fn name(&self) -> &'static str {
        match self {
            Pass::Trees => "buffer trees",
            Pass::Removals => "repeater removal",
            Pass::Hold => "hold cells",
            Pass::SetupPads => "setup pads",
            Pass::Pads => "hold pads",
            Pass::Options => "cell options",
        }
    }
}

// Where a line puts or takes away a cell, for blame by DRC markers; None
// for a line that moves no cell.
// Nets of the design that the ECO route of a line destroys and routes again
fn rerouted_nets(design: &Design, line: &EditLine) -> Vec<usize> {
    let named = |names: &[&String]| names.iter().filter_map(|n| design.net(n)).collect();
    match &line.edit {
        Edit::Swap { .. } => Vec::new(),
        Edit::Resize { inst, .. } => design
            .inst(inst)
            .map(|i| {
                graph::signal_pins(design, i)
                    .map(|p| design.pin_net[p])
                    .collect()
            })
            .unwrap_or_default(),
        Edit::RemoveBuffer {
            kept_net,
            removed_net,
            ..
        } => named(&[kept_net, removed_net]),
        Edit::InsertBuffer { driving_net, .. } => named(&[driving_net]),
        Edit::Reroute { net } => named(&[net]),
    }
}

fn line_place(design: &Design, line: &EditLine) -> Option<(i64, i64)> {
    match &line.edit {
        Edit::Resize { x, y, .. } | Edit::InsertBuffer { x, y, .. } => Some((*x, *y)),
        Edit::RemoveBuffer { inst, .. } => design.inst(inst).map(|i| {
            let place = &design.instances[i];
            (place.x, place.y)
        }),
        Edit::Swap { .. } | Edit::Reroute { .. } => None,
    }
}

fn option_candidate(
    est: &Estimator,
    option: options::CellOption,
    info: &mut HashMap<String, LineInfo>,
) -> Candidate {
    let line = option.line(est);
    let inst = &est.design.instances[option.inst];
    let at = (option.kind != options::OptionKind::Swap).then_some((inst.x, inst.y));
    let label = inst.name.clone();
    info.insert(
        format!("{}\t{}", label, option.label(est)),
        LineInfo::from_effect(&option.effect, est, at),
    );
    Candidate {
        lines: vec![line],
        option: option.label(est),
        label,
        saved: option.saved,
        effect: option.effect,
    }
}

// Every option of one cell towards less leakage, as cell options.
fn cell_options(
    est: &Estimator,
    inst: usize,
    guard: protect::Guard,
    patterns: &Patterns,
) -> Vec<options::CellOption> {
    let Some(from) = est.masters[inst] else {
        return Vec::new();
    };
    let (targets, _) = options::targets(est.lib, from, guard, patterns);
    let mut found = Vec::new();
    for (to, kind) in targets {
        let Some(mut effect) = est.master_change(inst, to) else {
            continue;
        };
        if kind != options::OptionKind::Swap {
            effect.nets = est.structural(inst);
        }
        let saved = -effect.leakage;
        if saved <= 0.0 {
            continue;
        }
        let delay = effect.local[SLOW];
        found.push(options::CellOption {
            inst,
            from,
            to,
            kind,
            saved,
            delay,
            score: options::score(saved, delay),
            effect,
        });
    }
    found
}

// Swaps of one cell to a faster Vt of the same footprint, as setup pads.
// Their saving is negative, the leakage they add.
fn faster_swaps(est: &Estimator, inst: usize, patterns: &Patterns) -> Vec<options::CellOption> {
    let Some(from) = est.masters[inst] else {
        return Vec::new();
    };
    let lib = est.lib;
    let mut found = Vec::new();
    for &to in lib.vt_siblings.get(&from).map(Vec::as_slice).unwrap_or(&[]) {
        let faster = match (lib.masters[from].vt, lib.masters[to].vt) {
            (Some(a), Some(b)) => b.rank() < a.rank(),
            _ => false,
        };
        if !faster || lib.masters[to].dont_use || patterns.dont_use(&lib.masters[to].name) {
            continue;
        }
        let Some(effect) = est.master_change(inst, to) else {
            continue;
        };
        let saved = -effect.leakage;
        let delay = effect.local[SLOW];
        found.push(options::CellOption {
            inst,
            from,
            to,
            kind: options::OptionKind::Swap,
            saved,
            delay,
            score: options::score(saved, delay),
            effect,
        });
    }
    found
}

// Fall of an endpoint's late arrival from an edit's local changes, carried
// through its worst paths in rank order. A pin takes the least fall of its
// fan-in on those paths, because an unchanged branch still sets its arrival.
fn endpoint_gain(
    graph: &Graph,
    cone: &[bool],
    order: &[usize],
    endpoint: usize,
    deltas: &[estimate::Delta],
) -> f64 {
    let mut local: HashMap<usize, f64> = HashMap::new();
    for d in deltas {
        *local.entry(d.pin).or_insert(0.0) += d.late;
    }
    let mut change: HashMap<usize, f64> = HashMap::new();
    for &p in order {
        let inherited = graph
            .live_fanin(p)
            .filter(|e| e.kind != graph::EdgeKind::Launch && cone[e.from])
            .map(|e| change.get(&e.from).copied().unwrap_or(0.0))
            .fold(f64::NEG_INFINITY, f64::max);
        let inherited = if inherited.is_finite() { inherited } else { 0.0 };
        change.insert(p, inherited + local.get(&p).copied().unwrap_or(0.0));
    }
    -change.get(&endpoint).copied().unwrap_or(0.0)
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
    fn candidates(
        &self,
        pass: &Pass,
        est: &Estimator,
        first: bool,
    ) -> (Vec<Candidate>, HashMap<String, LineInfo>, Vec<Decline>) {
        let mut candidates = Vec::new();
        let mut info = HashMap::new();
        let mut declines = Vec::new();
        match pass {
            Pass::Options => {
                let (queue, rows) = options::queue_above(
                    est,
                    &self.protection,
                    &self.patterns,
                    &self.declined_options,
                    first,
                    self.settings.resize_floor,
                );
                declines = rows;
                let grouped = self.grouped_masters();
                for option in queue {
                    let name = &est.design.instances[option.inst].name;
                    if self.roles.get(option.inst) == Some(&Role::Hold)
                        || grouped.contains(name)
                        || self.padded_cells.contains(name)
                        || self.hold_padded.contains(name)
                    {
                        continue;
                    }
                    candidates.push(option_candidate(est, option, &mut info));
                }
            }
            Pass::Hold => {
                // hold cells from the endpoint side, each offered its options
                // by leakage saved, removal included
                let mut cells: Vec<(usize, usize)> = (0..est.design.instances.len())
                    .filter(|&i| self.roles.get(i) == Some(&Role::Hold) && self.protection.free(i))
                    .filter(|&i| graph::is_live(est.design, i))
                    .filter_map(|i| est.buffer_pins(i).map(|(_, y)| (i, est.graph.rank[y])))
                    .collect();
                cells.sort_by_key(|&(_, rank)| std::cmp::Reverse(rank));
                for (cell, _) in cells {
                    let name = est.design.instances[cell].name.clone();
                    let mut mine: Vec<Candidate> = Vec::new();
                    if !self.declined_removals.contains(&name) {
                        if let Some(effect) = est.removal(&[cell]) {
                            let lines = vec![EditLine {
                                group: 0,
                                edit: Edit::RemoveBuffer {
                                    inst: name.clone(),
                                    master: est.design.instances[cell].master.clone(),
                                    kept_net: est.design.nets[effect.nets[0]].name.clone(),
                                    removed_net: est.design.nets[effect.nets[1]].name.clone(),
                                },
                            }];
                            let place = &est.design.instances[cell];
                            info.insert(
                                format!("{}\tremove_buffer", name),
                                LineInfo::from_effect(&effect, est, Some((place.x, place.y))),
                            );
                            mine.push(Candidate {
                                lines,
                                option: "remove_buffer".into(),
                                label: name.clone(),
                                saved: -effect.leakage,
                                effect,
                            });
                        }
                    }
                    for option in
                        cell_options(est, cell, self.protection.guard[cell], &self.patterns)
                    {
                        if option.kind != options::OptionKind::Swap
                            && option.saved < self.settings.resize_floor
                        {
                            continue;
                        }
                        let master = est.lib.masters[option.to].name.clone();
                        if !self.declined_options.contains(&(name.clone(), master)) {
                            mine.push(option_candidate(est, option, &mut info));
                        }
                    }
                    mine.sort_by(|a, b| b.saved.total_cmp(&a.saved));
                    candidates.extend(mine);
                }
            }
            Pass::SetupPads => {
                let (pads, rows) = self.setup_pads(est, &mut info);
                candidates = pads;
                declines = rows;
            }
            Pass::Pads => {
                let (pads, rows) = self.pads(est, &mut info);
                candidates = pads;
                declines = rows;
            }
            Pass::Trees => {
                let timings: Vec<&SceneTiming> = self.timing.iter().collect();
                let headroom = tree::headrooms(est.graph, &self.floors, &timings);
                let context = TreeContext {
                    estimator: est,
                    protection: &self.protection,
                    roles: &self.roles,
                    patterns: &self.patterns,
                    headroom: &headroom,
                    timings: &timings,
                    settings: TreeSettings {
                        slew_noise: self.floors.noise_slew,
                        cap_noise: self.floors.noise_cap,
                        join_slew: self.floors.join_slew,
                        threads: self.settings.route_threads.max(1),
                        ..TreeSettings::default()
                    },
                    drivers: self.tree_drivers.as_ref(),
                };
                let result = tree::rebuild_trees(&context, self.groups.next());
                let stats = &result.stats;
                eprintln!(
                    "reclaim: tree programme: {} trees ({} pieces, {} solved), {} rebuilt saving {:.3} nW, {:.1} s",
                    stats.trees,
                    stats.subtrees,
                    stats.subtrees_solved,
                    stats.rebuilt,
                    stats.leakage_saved,
                    stats.seconds
                );

                // a deferred tree is solved again next batch, and its
                // declined pieces are written once
                let written: HashSet<(&str, &str)> = self
                    .declines
                    .iter()
                    .filter(|d| d.option == "rebuild_tree")
                    .map(|d| (d.object.as_str(), d.reason))
                    .collect();
                declines = result
                    .declines
                    .into_iter()
                    .filter(|d| !written.contains(&(d.object.as_str(), d.reason)))
                    .collect();
                for rebuilt in result.trees {
                    info.insert(
                        format!("{}\trebuild_tree", rebuilt.label),
                        LineInfo::from_effect(&rebuilt.effect, est, None),
                    );
                    candidates.push(Candidate {
                        lines: rebuilt.lines,
                        option: "rebuild_tree".into(),
                        label: rebuilt.label,
                        saved: rebuilt.leakage_before - rebuilt.leakage_after,
                        effect: rebuilt.effect,
                    });
                }
                candidates.sort_by(|a, b| b.saved.total_cmp(&a.saved));
            }
            Pass::Removals => {
                let mut placeholder = Groups::after(0);
                for removal in
                    buffers::removals(est, &self.protection, &self.roles, &self.declined_removals)
                {
                    if removal.hold {
                        continue;
                    }
                    let mut lines = removal.lines(est, &mut placeholder);
                    for line in lines.iter_mut() {
                        line.group = 0;
                    }
                    let first_buffer = &est.design.instances[removal.chain[0]];
                    let label = removal.label(est);
                    let option = if removal.chain.len() > 1 {
                        "remove_chain"
                    } else {
                        "remove_buffer"
                    };
                    info.insert(
                        format!("{}\t{}", label, option),
                        LineInfo::from_effect(
                            &removal.effect,
                            est,
                            Some((first_buffer.x, first_buffer.y)),
                        ),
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
        if option == "rebuild_tree" {
            if let Some(waiting) = self.tree_drivers.as_mut() {
                waiting.remove(candidate_label);
            }
            return;
        }
        if let Pass::SetupPads = pass {
            self.declined_setup_pad_options
                .insert((candidate_label.to_string(), option.to_string()));
            return;
        }
        if let (Pass::Pads, Some((kind, endpoint))) = (pass, option.split_once(" for ")) {
            if kind.starts_with("insert_buffer") {
                self.declined_pads.borrow_mut().insert(endpoint.to_string());
            } else {
                self.declined_pad_options
                    .insert((candidate_label.to_string(), option.to_string()));
            }
            return;
        }
        if option.starts_with("remove_") {
            self.declined_removals.insert(candidate_label.to_string());
        } else {
            let master = option.split_whitespace().last().unwrap_or("").to_string();
            self.declined_options
                .insert((candidate_label.to_string(), master));
        }
    }

    // Endpoint and scene pairs whose start setup slack lies under the bar
    // floor plus the setup pad, with the pad each still needs (zero or less
    // once reached).
    fn setup_pad_pairs(&self) -> Vec<(usize, String, f64)> {
        let pad = self.settings.guard_setup_pad;
        let mut pairs = Vec::new();
        for (s, scene) in self.floors.scenes.iter().enumerate() {
            for e in &self.timing[s].endpoints {
                let Some(f) = scene.endpoints.get(&e.pin) else {
                    continue;
                };
                let (Some(start), Some(bar), Some(now)) = (f.setup_start, f.setup_bar, e.setup_slack)
                else {
                    continue;
                };
                if start < bar + pad - floors::TOLERANCE - floors::ROUNDING {
                    pairs.push((s, e.pin.clone(), bar + pad - now - floors::TOLERANCE));
                }
            }
        }
        pairs
    }

    // Every endpoint keeps what it now has up to the bar floor plus the
    // pad, so that no later step spends what the pads gained.
    fn raise_setup_floors(&mut self) {
        let pad = self.settings.guard_setup_pad;
        for (s, scene) in self.floors.scenes.iter_mut().enumerate() {
            for e in &self.timing[s].endpoints {
                let Some(f) = scene.endpoints.get_mut(&e.pin) else {
                    continue;
                };
                if let (Some(bar), Some(now), Some(spend)) = (f.setup_bar, e.setup_slack, f.setup_spend) {
                    f.setup_spend = Some(spend.max(now.min(bar + pad)));
                }
            }
        }
    }

    // Setup pads: for each endpoint under its pad, the faster Vt swap on
    // its worst paths that adds the least leakage per ps gained, one cell
    // a batch for each endpoint.
    fn setup_pads(
        &self,
        est: &Estimator,
        info: &mut HashMap<String, LineInfo>,
    ) -> (Vec<Candidate>, Vec<Decline>) {
        let mut candidates = Vec::new();
        let mut declines = Vec::new();
        let grouped = self.grouped_masters();

        // largest need of each endpoint over the scenes
        let mut needs: BTreeMap<String, (f64, usize)> = BTreeMap::new();
        for (s, pin, need) in self.setup_pad_pairs() {
            if need <= 0.0 || self.declined_setup_pads.contains(&pin) {
                continue;
            }
            let entry = needs.entry(pin).or_insert((need, s));
            if need > entry.0 {
                *entry = (need, s);
            }
        }

        let mut cells_taken: HashSet<usize> = HashSet::new();
        for (endpoint, (need, s)) in needs {
            let Some(pin) = est.graph.pin(&endpoint) else {
                continue;
            };
            let kept = self.setup_pad_swaps.get(&endpoint).copied().unwrap_or(0);
            if kept >= SETUP_PAD_SWAPS {
                declines.push(Decline::new(&endpoint, "setup_pad", "setup_pad").at(
                    &self.floors.scenes[s].scene.name(),
                    format!("{} pad swaps kept; {:.3} ps short", kept, need + floors::TOLERANCE),
                ));
                continue;
            }
            let corner = floors::corner_index(&self.floors.scenes[s].scene);
            let timing = &self.timing[s];
            let slack = |p: usize| {
                timing
                    .pins
                    .get(&est.graph.names[p])
                    .and_then(|t| t.setup_slack)
            };
            let cone = est.graph.critical_cone(pin, &slack, SETUP_PAD_MARGIN);
            let mut order: Vec<usize> = (0..cone.len()).filter(|&p| cone[p]).collect();
            order.sort_by_key(|&p| est.graph.rank[p]);
            let mut cells: Vec<usize> = order
                .iter()
                .filter_map(|&p| est.design.pins[p].inst)
                .collect();
            cells.sort_unstable();
            cells.dedup();

            let mut best: Option<(f64, Candidate)> = None;
            for cell in cells {
                let name = &est.design.instances[cell].name;
                if self.protection.guard[cell] == protect::Guard::Frozen
                    || self.roles.get(cell) == Some(&Role::Hold)
                    || grouped.contains(name)
                    || self.hold_padded.contains(name)
                    || cells_taken.contains(&cell)
                    || !graph::is_live(est.design, cell)
                {
                    continue;
                }
                for option in faster_swaps(est, cell, &self.patterns) {
                    let gain = endpoint_gain(est.graph, &cone, &order, pin, &option.effect.deltas[corner]);
                    if gain < need.min(SETUP_PAD_LEAST) {
                        continue;
                    }
                    let label = format!("{} for {}", option.label(est), endpoint);
                    if self.declined_setup_pad_options.contains(&(name.clone(), label)) {
                        continue;
                    }
                    let cost = -option.saved / gain.min(need);
                    if best.as_ref().is_some_and(|(c, _)| *c <= cost) {
                        continue;
                    }
                    best = Some((cost, option_candidate(est, option, info)));
                }
            }

            match best {
                Some((_, mut candidate)) => {
                    if let Some(cell) = est.design.inst(&candidate.label) {
                        cells_taken.insert(cell);
                    }
                    let old_key = format!("{}\t{}", candidate.label, candidate.option);
                    candidate.option = format!("{} for {}", candidate.option, endpoint);
                    if let Some(row) = info.remove(&old_key) {
                        info.insert(format!("{}\t{}", candidate.label, candidate.option), row);
                    }
                    candidates.push(candidate);
                }
                None => declines.push(
                    Decline::new(&endpoint, "setup_pad", "setup_pad").at(
                        &self.floors.scenes[s].scene.name(),
                        format!(
                            "no faster swap left on its worst paths; {:.3} ps short",
                            need + floors::TOLERANCE
                        ),
                    ),
                ),
            }
        }
        (candidates, declines)
    }

    // Endpoints whose start hold slack is at least zero but under the hold
    // guard in some scene, with the pad each still needs.
    fn pad_needs(&self) -> Vec<(String, f64)> {
        let mut need: BTreeMap<String, f64> = BTreeMap::new();
        for (s, scene) in self.floors.scenes.iter().enumerate() {
            for e in &self.timing[s].endpoints {
                let Some(f) = scene.endpoints.get(&e.pin) else {
                    continue;
                };
                let guard = f.hold_guard;
                let (Some(start), Some(now)) = (f.hold_start, e.hold_slack) else {
                    continue;
                };
                if start >= 0.0
                    && start < guard - floors::TOLERANCE
                    && now < guard - floors::TOLERANCE
                {
                    let entry = need.entry(e.pin.clone()).or_insert(0.0);
                    *entry = entry.max(guard - now);
                }
            }
        }
        need.into_iter()
            .filter(|(pin, _)| !self.declined_pads.borrow().contains(pin))
            .collect()
    }

    // Pads for the endpoints inside the hold guard: a slower option on a
    // cell that drives the endpoint's cone where it gains the whole pad,
    // most leakage saved first, or else the least leaky buffer that reaches
    // it, inserted in front of the endpoint.
    fn pads(
        &self,
        est: &Estimator,
        info: &mut HashMap<String, LineInfo>,
    ) -> (Vec<Candidate>, Vec<Decline>) {
        let mut candidates = Vec::new();
        let mut declines = Vec::new();
        let mut taken: HashSet<String> = self.lines.iter().map(backoff::line_object).collect();
        let grouped = self.grouped_masters();
        for (endpoint, pad) in self.pad_needs() {
            let Some(pin) = est.graph.pin(&endpoint) else {
                continue;
            };
            let cone = est.graph.fanin_cone(&[pin]);
            let mut mine: Vec<Candidate> = Vec::new();
            let mut tried = false;

            // slower options within three cells of the endpoint
            let mut cells: Vec<usize> = Vec::new();
            let mut frontier = vec![pin];
            for _ in 0..3 {
                let mut next = Vec::new();
                for p in frontier {
                    for edge in est.graph.live_fanin(p) {
                        if let Some(i) = est.design.pins[edge.from].inst {
                            if !cells.contains(&i) && edge.kind != graph::EdgeKind::Launch {
                                cells.push(i);
                            }
                        }
                        next.push(edge.from);
                    }
                }
                frontier = next;
            }
            for cell in cells {
                if self.protection.guard[cell] == protect::Guard::Frozen
                    || self.roles.get(cell) == Some(&Role::Hold)
                    || grouped.contains(&est.design.instances[cell].name)
                    || self.padded_cells.contains(&est.design.instances[cell].name)
                {
                    continue;
                }
                for option in cell_options(est, cell, self.protection.guard[cell], &self.patterns) {
                    let gain = option.effect.deltas[FAST]
                        .iter()
                        .filter(|d| cone[d.pin] && est.design.pins[d.pin].inst == Some(cell))
                        .map(|d| d.early)
                        .fold(f64::NEG_INFINITY, f64::max);
                    if gain < pad {
                        continue;
                    }
                    let label = format!("{} for {}", option.label(est), endpoint);
                    let name = est.design.instances[cell].name.clone();
                    if self.declined_pad_options.contains(&(name, label)) {
                        tried = true;
                    } else {
                        mine.push(option_candidate(est, option, info));
                    }
                }
            }
            mine.sort_by(|a, b| b.saved.total_cmp(&a.saved));

            // or a delay buffer in front of the endpoint
            let net = est.design.pin_net[pin];
            let own_net = est.design.pins[pin].inst.is_some() && self.protection.net_free(net);
            if own_net {
                let mut best: Option<(f64, usize)> = None;
                for (m, master) in est.lib.masters.iter().enumerate() {
                    if master.kind != crate::model::CellKind::Buffer
                        || master.dont_use
                        || self.patterns.dont_use(&master.name)
                    {
                        continue;
                    }
                    let Some(effect) = est.insertion(m, pin, "reclaim_pad", "reclaim_pad_net")
                    else {
                        continue;
                    };
                    let reach = effect.deltas[FAST]
                        .iter()
                        .filter(|d| d.pin == pin)
                        .map(|d| d.early)
                        .fold(0.0, f64::max);
                    if reach >= pad && best.is_none_or(|(leak, _)| effect.leakage < leak) {
                        best = Some((effect.leakage, m));
                    }
                }
                if let Some((_, m)) = best {
                    let buffer = backoff::free_name(est.design, &mut taken, "reclaim_pad_buffer");
                    let new_net = backoff::free_name(est.design, &mut taken, "reclaim_pad_net");
                    if let Some(mut effect) = est.insertion(m, pin, &buffer, &new_net) {
                        let inst = est.design.pins[pin].inst.expect("an instance pin");
                        let place = &est.design.instances[inst];
                        effect.nets = vec![net];
                        let line = EditLine {
                            group: 0,
                            edit: Edit::InsertBuffer {
                                inst: buffer.clone(),
                                master: est.lib.masters[m].name.clone(),
                                x: place.x,
                                y: place.y,
                                orient: "R0".into(),
                                driving_net: est.design.nets[net].name.clone(),
                                new_net,
                                loads: vec![endpoint.clone()],
                            },
                        };
                        let option = format!("insert_buffer {}", est.lib.masters[m].name);
                        info.insert(
                            format!("{}\t{}", endpoint, option),
                            LineInfo::from_effect(&effect, est, Some((place.x, place.y))),
                        );
                        mine.push(Candidate {
                            lines: vec![line],
                            option,
                            label: endpoint.clone(),
                            saved: -effect.leakage,
                            effect,
                        });
                    }
                }
            }
            // An endpoint whose every pad was declined on its own row is
            // not declined again.
            if mine.is_empty() && tried {
                self.declined_pads.borrow_mut().insert(endpoint.clone());
            } else if mine.is_empty() {
                declines.push(
                    Decline::new(&endpoint, "pad", "setup_floor")
                        .at("-", format!("no option or buffer gains {:.3} ps", pad)),
                );
            }
            // every candidate of a pad carries the endpoint it serves, and
            // its net, so that one pad a batch goes to each endpoint
            for candidate in mine.iter_mut() {
                candidate.effect.nets.push(net);
                candidate.option = format!("{} for {}", candidate.option, endpoint);
                let key_old = format!(
                    "{}\t{}",
                    candidate.label,
                    candidate.option.split(" for ").next().unwrap_or("")
                );
                if let Some(i) = info.remove(&key_old) {
                    info.insert(format!("{}\t{}", candidate.label, candidate.option), i);
                }
            }
            candidates.extend(mine);
        }
        (candidates, declines)
    }

    // A kept pad raises its endpoint's hold spending floor to what it now
    // has, up to the guard.
    fn raise_pad_floors(&mut self, option: &str) {
        let Some((_, endpoint)) = option.split_once(" for ") else {
            return;
        };
        for (s, scene) in self.floors.scenes.iter_mut().enumerate() {
            let now = self.timing[s]
                .endpoints
                .iter()
                .find(|e| e.pin == endpoint)
                .and_then(|e| e.hold_slack);
            if let Some(f) = scene.endpoints.get_mut(endpoint) {
                let guard = f.hold_guard;
                if let (Some(start), Some(now)) = (f.hold_start, now) {
                    if start >= 0.0 && start < guard {
                        f.hold_spend = Some(now.min(guard).max(f.hold_spend.unwrap_or(now)));
                    }
                }
            }
        }
    }

    // Batches of one pass until its candidates run out.
    fn pass(&mut self, pool: &mut Pool, pass: Pass) -> Result<()> {
        let dir = self.folder.join("batches");
        make_dir(&dir)?;
        if let Pass::SetupPads = pass {
            if self.settings.guard_setup_pad <= 0.0 {
                return Ok(());
            }
            self.setup_pads.endpoints = self.setup_pad_pairs().len();
            self.raise_setup_floors();
        }
        for round in 0..PASS_BATCHES {
            let graph = Graph::build(&self.design, self.lib);
            let corners = self.corner_data(&graph);
            let overlay = [&self.overlay[SLOW], &self.overlay[FAST]];
            let est = Estimator::new(
                self.lib,
                &self.design,
                &graph,
                [&corners[0], &corners[1]],
                [&self.start_rc.models[SLOW], &self.start_rc.models[FAST]],
            )
            .with_overlay(overlay);
            if round == 0 && matches!(pass, Pass::Trees | Pass::Removals) {
                let area = summary::cell_area(&self.design, self.lib);
                let timings: Vec<&SceneTiming> = self.timing.iter().collect();
                let mut tracker = Tracker::new(&graph, &self.floors, timings, area);
                buffers::classify(&est, &mut tracker, &self.protection, &mut self.roles);
            }
            let (candidates, info, rows) = self.candidates(&pass, &est, round == 0);
            drop(est);
            let candidates = self.reroute_floor(&pass, &graph, candidates);
            if let Pass::Trees = pass {
                self.tree_drivers = Some(candidates.iter().map(|c| c.label.clone()).collect());
            }
            for row in &rows {
                if row.option == "pad" {
                    self.declined_pads.borrow_mut().insert(row.object.clone());
                }
                if row.option == "setup_pad" {
                    self.declined_setup_pads.insert(row.object.clone());
                }
            }
            self.declines.extend(rows);
            if candidates.is_empty() {
                break;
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
                        let tries = self
                            .retries
                            .entry(format!("{}\t{}", candidate.label, candidate.option))
                            .or_insert(0);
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
                self.declines
                    .push(batch::refusal_decline(&self.floors, candidate, refusal));
                self.remember_decline(&pass, &candidate.label, &candidate.option);
            }
            if selection.chosen.is_empty() {
                if selection.refused.is_empty() {
                    break;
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
                    start: self.start_rc,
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
                match pass {
                    Pass::Pads => {
                        self.raise_pad_floors(&candidate.option);
                        if let Some(inst) = master_of(&candidate.lines[0]) {
                            self.hold_padded.insert(inst.to_string());
                        }
                    }
                    Pass::SetupPads => {
                        if let Edit::Swap { inst, .. } = &candidate.lines[0].edit {
                            self.padded_cells.insert(inst.clone());
                        }
                        if let Some((_, endpoint)) = candidate.option.split_once(" for ") {
                            *self.setup_pad_swaps.entry(endpoint.to_string()).or_insert(0) += 1;
                        }
                        self.setup_pads.lines += 1;
                        self.setup_pads.leakage -= candidate.saved;
                    }
                    Pass::Trees => {
                        if let Some(waiting) = self.tree_drivers.as_mut() {
                            waiting.remove(&candidate.label);
                        }
                    }
                    _ => {}
                }
                for pin in batch::joined_pins(&graph, &candidate.effect) {
                    self.floors.joined.insert(pin);
                }
                self.keep(candidate, &info)?;
            }
            if let Pass::SetupPads = pass {
                self.raise_setup_floors();
            }
        }
        if let Pass::SetupPads = pass {
            self.setup_pads.reached = self
                .setup_pad_pairs()
                .iter()
                .filter(|&&(_, _, need)| need <= 0.0)
                .count();
        }
        Ok(())
    }

    // An edit that reroutes a net in the fan-in cone of a setup endpoint
    // that starts within its guard of its bar floor is declined, whatever
    // the net's own slack. The steps may spend that cone down to the
    // endpoint's start slack, and a reroute would then move the endpoint
    // below its bar floor. Hold pads go first and are left to the timer.
    fn reroute_floor(&mut self, pass: &Pass, graph: &Graph, candidates: Vec<Candidate>) -> Vec<Candidate> {
        if matches!(pass, Pass::Pads) {
            return candidates;
        }
        let owners = self.guarded_cones(graph);
        let mut kept = Vec::new();
        for candidate in candidates {
            let reached = candidate
                .lines
                .iter()
                .flat_map(|line| rerouted_nets(&self.design, line))
                .find_map(|net| {
                    self.design.nets[net]
                        .pins
                        .iter()
                        .find_map(|&pin| owners[pin].map(|owner| (net, owner)))
                });
            match reached {
                Some((net, (scene, endpoint))) => {
                    self.declines.push(
                        Decline::new(&candidate.label, &candidate.option, "reroute_floor").at(
                            &self.floors.scenes[scene].scene.name(),
                            format!("{} reaches {}", self.design.nets[net].name, graph.names[endpoint]),
                        ),
                    );
                    self.remember_decline(pass, &candidate.label, &candidate.option);
                }
                None => kept.push(candidate),
            }
        }
        kept
    }

    // Every pin in the fan-in cone of a setup endpoint that starts within
    // its guard of its bar floor, with the first such endpoint and its scene
    fn guarded_cones(&self, graph: &Graph) -> Vec<Option<(usize, usize)>> {
        let mut owners: Vec<Option<(usize, usize)>> = vec![None; graph.names.len()];
        for (s, scene) in self.floors.scenes.iter().enumerate() {
            let mut inside: Vec<usize> = scene
                .endpoints
                .iter()
                .filter(|(_, f)| {
                    matches!((f.setup_start, f.setup_bar),
                        (Some(start), Some(bar))
                            if start < bar + f.setup_guard - floors::TOLERANCE - floors::ROUNDING)
                })
                .filter_map(|(name, _)| graph.pin(name))
                .collect();
            inside.sort_unstable();
            for endpoint in inside {
                let mut queue = vec![endpoint];
                while let Some(pin) = queue.pop() {
                    if owners[pin].is_some() {
                        continue;
                    }
                    owners[pin] = Some((s, endpoint));
                    for edge in graph.live_fanin(pin) {
                        if edge.kind != graph::EdgeKind::Launch && owners[edge.from].is_none() {
                            queue.push(edge.from);
                        }
                    }
                }
            }
        }
        owners
    }

    // Cells and nets that the list creates are free and play no role.
    fn grow(&mut self) {
        let (insts, nets) = (self.design.instances.len(), self.design.nets.len());
        let p = &mut self.protection;
        p.guard.resize(insts, protect::Guard::Free);
        p.inst_reason.resize(insts, None);
        p.clock_inst.resize(insts, false);
        p.net_reason.resize(nets, None);
        self.roles.resize(insts, Role::Logic);
    }

    fn keep(&mut self, candidate: Candidate, info: &HashMap<String, LineInfo>) -> Result<()> {
        let line_info = info
            .get(&format!("{}\t{}", candidate.label, candidate.option))
            .cloned()
            .unwrap_or_default();
        // a rebuilt tree brings the group number it was named with
        let group = match candidate.lines.iter().map(|l| l.group).find(|&g| g != 0) {
            Some(g) => {
                self.groups.claim(g);
                g
            }
            None if candidate.lines.len() > 1 => self.groups.take(),
            None => 0,
        };
        let structural = candidate.lines.iter().any(|l| {
            matches!(
                l.edit,
                Edit::RemoveBuffer { .. } | Edit::InsertBuffer { .. }
            )
        });
        for mut line in candidate.lines {
            line.group = group;
            let mut line_info = line_info.clone();
            line_info.at = line_place(&self.design, &line).or(line_info.at);
            self.design.apply(self.lib, &line.edit).map_err(|m| {
                Failure::replay(format!(
                    "a verified edit does not apply to the design: {}",
                    m
                ))
            })?;
            if let Edit::RemoveBuffer { removed_net, .. } = &line.edit {
                for corner in [SLOW, FAST] {
                    self.overlay[corner].nets.remove(removed_net);
                }
            }
            self.grow();
            // a removed cell takes its earlier swap or resize with it
            if let Edit::RemoveBuffer { inst, master, .. } = &mut line.edit {
                let earlier = self
                    .lines
                    .iter()
                    .position(|l| l.group == 0 && master_of(l) == Some(inst.as_str()));
                if let Some(k) = earlier {
                    if let Edit::Swap { old, .. } | Edit::Resize { old, .. } = &self.lines[k].edit {
                        *master = old.clone();
                    }
                    self.lines.remove(k);
                    self.info.remove(k);
                }
            }
            if let Some(k) = master_line(&self.lines, &line) {
                self.lines[k] = merge_master_lines(self.lib, &self.lines[k], &line);
                self.info[k] = self.info[k].merge(&line_info);
                continue;
            }
            self.lines.push(line);
            self.info.push(line_info);
        }
        if structural {
            for (net, rcs) in candidate.effect.annotate {
                for corner in [SLOW, FAST] {
                    self.overlay[corner]
                        .nets
                        .insert(net.clone(), rcs[corner].clone());
                }
            }
        }
        Ok(())
    }

    fn list(&self, header: &Header) -> ChangeList {
        ChangeList::new(header.clone(), self.lines.clone())
    }

    // Cells whose master a group changed. They take no later option,
    // because that would give them a second master line.
    fn grouped_masters(&self) -> HashSet<String> {
        self.lines
            .iter()
            .filter(|l| l.group != 0)
            .filter_map(master_of)
            .map(str::to_string)
            .collect()
    }
}

// An instance has one swap or resize line, from its start master to its
// present one; a later option on the cell replaces it where it stands.
fn master_of(line: &EditLine) -> Option<&str> {
    match &line.edit {
        Edit::Swap { inst, .. } | Edit::Resize { inst, .. } => Some(inst),
        _ => None,
    }
}

fn master_line(lines: &[EditLine], line: &EditLine) -> Option<usize> {
    let inst = master_of(line)?;
    lines
        .iter()
        .position(|l| l.group == 0 && master_of(l) == Some(inst))
}

fn merge_master_lines(lib: &Library, first: &EditLine, second: &EditLine) -> EditLine {
    let (inst, old, place) = match &first.edit {
        Edit::Swap { inst, old, .. } => (inst.clone(), old.clone(), None),
        Edit::Resize {
            inst,
            old,
            x,
            y,
            orient,
            ..
        } => (inst.clone(), old.clone(), Some((*x, *y, orient.clone()))),
        _ => unreachable!("only master lines merge"),
    };
    let (new, later_place) = match &second.edit {
        Edit::Swap { new, .. } => (new.clone(), None),
        Edit::Resize {
            new, x, y, orient, ..
        } => (new.clone(), Some((*x, *y, orient.clone()))),
        _ => unreachable!("only master lines merge"),
    };
    let same_footprint = match (lib.by_name.get(&old), lib.by_name.get(&new)) {
        (Some(a), Some(b)) => lib.vt_siblings.get(a).is_some_and(|v| v.contains(b)),
        _ => false,
    };
    let edit = match later_place.or(place) {
        Some((x, y, orient)) if !same_footprint => Edit::Resize {
            inst,
            old,
            new,
            x,
            y,
            orient,
        },
        _ => Edit::Swap { inst, old, new },
    };
    EditLine { group: 0, edit }
}

// ============================================================================
// Back-off in the loaded timers
// ============================================================================

struct Backed {
    list: ChangeList,
    info: Vec<LineInfo>,
}

// Nets that an edit line changes, from the line and its estimate, in the
// design as the list leaves it
fn line_nets(design: &Design, line: &EditLine, info: Option<&LineInfo>) -> Vec<String> {
    let mut nets: Vec<String> = match &line.edit {
        Edit::Swap { .. } => Vec::new(),
        Edit::Resize { inst, .. } => design
            .inst(inst)
            .map(|i| {
                graph::signal_pins(design, i)
                    .map(|p| design.nets[design.pin_net[p]].name.clone())
                    .collect()
            })
            .unwrap_or_default(),
        Edit::RemoveBuffer {
            kept_net,
            removed_net,
            ..
        } => vec![kept_net.clone(), removed_net.clone()],
        Edit::InsertBuffer {
            driving_net,
            new_net,
            ..
        } => vec![driving_net.clone(), new_net.clone()],
        Edit::Reroute { net } => vec![net.clone()],
    };
    nets.extend(info.into_iter().flat_map(|i| i.nets.iter().cloned()));
    nets.sort();
    nets.dedup();
    nets
}

// A rerouted net that the round left without a wire reverts the structural
// edit on it as a routing miss. The reroute line of a rebuilt tree stands
// for its group, which goes back whole.
fn revert_unrouted(
    plan: &mut backoff::Plan,
    design: &Design,
    list: &ChangeList,
    info: &[LineInfo],
    unrouted: &[String],
) {
    for (k, line) in list.lines.iter().enumerate() {
        let structural = match line.edit {
            Edit::Swap { .. } => false,
            Edit::Reroute { .. } => line.group != 0,
            _ => true,
        };
        if !structural {
            continue;
        }
        let planned = plan.revert.iter().any(|(j, _)| {
            *j == k || (line.group != 0 && list.lines[*j].group == line.group)
        });
        if planned {
            continue;
        }
        let nets = line_nets(design, line, info.get(k));
        if let Some(net) = unrouted.iter().find(|net| nets.contains(net)) {
            plan.revert.push((
                k,
                Decline::new(
                    &backoff::line_object(line),
                    &backoff::line_option(line),
                    "backoff_route",
                )
                .at("-", format!("net {} left without a wire", net)),
            ));
        }
    }
}

// Backs off what the reroute broke and checks the result in every scene,
// with the tool's parasitics on the nets that the back-off changes.
#[allow(clippy::too_many_arguments)]
fn back_off(
    state: &mut State,
    pool: &mut Pool,
    route: &RouteIssues,
    unrouted: &[String],
    list: &ChangeList,
    info: &[LineInfo],
    timing: Vec<SceneTiming>,
    accepted: &[Miss],
    dir: &Path,
) -> Result<Backed> {
    let mut current = list.clone();
    let mut current_info = info.to_vec();
    let mut timing = timing;
    let radius = (BLOCKING_RADIUS_UM * state.start.dbu as f64) as i64;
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
        let est = Estimator::new(
            state.lib,
            &after,
            &graph,
            [&corners[0], &corners[1]],
            [&state.start_rc.models[SLOW], &state.start_rc.models[FAST]],
        )
        .with_overlay([&overlay[SLOW], &overlay[FAST]]);
        let issues = if attempt == 0 {
            route.clone()
        } else {
            RouteIssues::default()
        };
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
            accepted,
        };
        let mut plan = backoff::plan(&ctx, &current, &current_info, &timing);
        if attempt == 0 {
            revert_unrouted(&mut plan, &after, &current, &current_info, unrouted);
        }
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
                start: state.start_rc,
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
        let blame = Blame::new(state.start, state.lib, &current)?;
        let allow = allowance(&state.floors, state.noise.as_ref());
        if judge(&state.floors, &timing, &allow, &blame)
            .misses
            .is_empty()
        {
            break;
        }
    }
    Ok(Backed {
        list: current,
        info: current_info,
    })
}

// ============================================================================
// run
// ============================================================================

fn to_rows(declines: &[Decline]) -> Result<Vec<Row>> {
    let mut rows = declined::Declines::default();
    for d in declines {
        rows.add(Row::from_fields(
            &d.object, &d.option, d.reason, &d.scene, &d.detail,
        )?);
    }
    Ok(rows.rows)
}

fn copy_outputs(from: &Path, to: &Path) -> Result<()> {
    for file in [
        "design.odb",
        "design.def",
        "design.v",
        "slow.spef",
        "fast.spef",
    ] {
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
        *counts
            .entry(changes::kind_name(&line.edit).to_string())
            .or_insert(0) += 1;
    }
    counts
}

struct Recovered {
    delivered: ChangeList,
    eco: Eco,
    timing: Vec<SceneTiming>,
    status: Status,
    declines: Vec<Decline>,
    rounds: u32,
    measured: Option<Noise>,
    // the repaired list's no-edit reroute, where its replay failed
    other_noise: Option<Noise>,
    acceptance: Acceptance,
}

// Bad input and short derates stop a run before it has written anything
// it keeps, so its folder goes again; a later failure keeps the logs.
pub fn run(settings: &Settings) -> Result<Outcome> {
    settings.check_output()?;
    let existed = settings.output.exists();
    let result = run_into(settings);
    if let Err(failure) = &result {
        if failure.code == crate::EXIT_INPUT || failure.code == crate::EXIT_DERATE {
            clear_output(&settings.output, existed);
        }
    }
    result
}

fn clear_output(output: &Path, existed: bool) {
    if !existed {
        let _ = fs::remove_dir_all(output);
        return;
    }
    if let Ok(entries) = fs::read_dir(output) {
        for entry in entries.flatten() {
            let path = entry.path();
            let _ = if path.is_dir() {
                fs::remove_dir_all(&path)
            } else {
                fs::remove_file(&path)
            };
        }
    }
}

fn run_into(settings: &Settings) -> Result<Outcome> {
    let clock = Instant::now();
    let folder = settings.output.clone();
    make_dir(&folder)?;
    let mut times = Times::default();

    // start
    let (start, pool) = open_start(settings, &folder)?;
    let print = fingerprint(settings, &folder)?;
    let header = Header {
        start: print,
        settings: settings.hash.clone(),
        dbu: start.design.dbu,
    };
    let mut noise = match &settings.guard_noise {
        Some(path) => {
            let text = fs::read_to_string(path).map_err(|e| io_error(path, e))?;
            Some(
                Noise::from_json(&text)
                    .map_err(|m| Failure::input(format!("{}: {}", path.display(), m)))?,
            )
        }
        None => None,
    };
    let file_noise = noise.clone();
    let mut endpoint_noise = match &settings.guard_endpoint_noise {
        Some(path) => {
            let text = fs::read_to_string(path).map_err(|e| io_error(path, e))?;
            Some(
                EndpointNoise::parse(&text)
                    .map_err(|m| Failure::input(format!("{}: {}", path.display(), m)))?,
            )
        }
        None => None,
    };
    let start_rc = Parasitics::load(settings, &start.design)?;
    let patterns = Patterns {
        instances: settings.protect_instances.clone(),
        nets: settings.protect_nets.clone(),
        dont_use: settings.dont_use.clone(),
    };
    let protection = Protection::find(&start.design, &start.library, &patterns);
    let protected = protected_file(&folder, &start.design, &protection)?;
    let mut start_route = StartRoute {
        dir: folder.join("start").join("drc"),
        header: header.clone(),
        markers: None,
    };

    // A run whose guard proves smaller than the noise measured after its
    // final replay runs once more from the start with the guard raised.
    let mut pool = Some(pool);
    let mut work = folder.clone();
    let (result, guards) = loop {
        // With guards per endpoint only the noise file's scene figures
        // raise the common guards; measured noise raises each endpoint.
        let common = if endpoint_noise.is_some() {
            file_noise.as_ref()
        } else {
            noise.as_ref()
        };
        let guards = floors::guards(settings.guard_setup, settings.guard_hold, common);
        let timers = match pool.take() {
            Some(p) => p,
            None => timers_on(
                settings,
                &settings.odb,
                &settings.slow_spef,
                &settings.fast_spef,
                &work,
            )?,
        };
        let result = recover(
            settings,
            &work,
            &start,
            timers,
            Setup {
                header: &header,
                start_route: &mut start_route,
                noise: noise.clone(),
                endpoint_noise: endpoint_noise.as_ref(),
                guards,
                start_rc: &start_rc,
                patterns: &patterns,
                protection: &protection,
                protected: &protected,
            },
            &mut times,
        )?;
        let below = result.acceptance.below_noise;
        if let Some(m) = &result.measured {
            if below.0 > 0 && result.status == Status::Passed {
                eprintln!(
                    "reclaim: measured noise ({:.3} ps setup, {:.3} ps hold) passed the guards of {} \
                     endpoints, by up to {:.3} ps; the final replay passed with it, so its list is delivered",
                    m.setup, m.hold, below.0, below.1
                );
            }
        }
        // On a fall-back the repaired list's no-edit reroute counts as well
        let largest = result.measured.as_ref().map(|m| {
            let mut noise = m.clone();
            if let Some(other) = &result.other_noise {
                noise.setup = noise.setup.max(other.setup);
                noise.hold = noise.hold.max(other.hold);
            }
            noise
        });
        let again = if endpoint_noise.is_some() {
            result.status == Status::FellBack && below.0 > 0
        } else {
            run_again(result.status, largest.as_ref(), guards)
        };
        if again && work == folder {
            let measured = largest;
            eprintln!(
                "reclaim: measured noise passed the guards of {} endpoints and the run fell back; running again",
                below.0
            );
            if let Some(e) = endpoint_noise.as_mut() {
                for m in measured.iter().chain(result.other_noise.iter()) {
                    e.merge(&m.endpoint_noise());
                }
            }
            noise = measured;
            work = folder.join("rerun");
            make_dir(&work)?;
            continue;
        }
        break (result, guards);
    };

    // outputs
    copy_outputs(&result.eco.out, &folder)?;
    if let Some(measured) = &result.measured {
        write_file(&folder.join("noise.json"), &measured.to_json())?;
        write_file(&folder.join("noise_endpoints.tsv"), &measured.endpoints_tsv())?;
    }
    changes::write(&folder.join("changes.tsv"), &result.delivered)?;
    let rows = to_rows(&result.declines)?;
    declined::write(&folder.join("declined.tsv"), &rows)?;
    let after = changes::dry_replay(&start.design, &start.library, &result.delivered)?;
    let (leakage_before, macro_before) = summary::leakage(&start.design, &start.library);
    let (leakage_after, macro_after) = summary::leakage(&after, &start.library);
    let scenes = start
        .scenes
        .iter()
        .enumerate()
        .map(|(s, scene)| SceneRow {
            scene: scene.scene.name(),
            before: timing::figures(&scene.timing),
            after: timing::figures(&result.timing[s]),
        })
        .collect();
    let total = clock.elapsed().as_secs_f64();
    let record = Summary {
        status: result.status,
        rounds: result.rounds,
        guard_setup: guards.setup,
        guard_hold: guards.hold,
        leakage_before,
        leakage_after,
        macro_leakage_before: macro_before,
        macro_leakage_after: macro_after,
        area_before: summary::cell_area(&start.design, &start.library),
        area_after: summary::cell_area(&after, &start.library),
        scenes,
        edits: edits_by_kind(&result.delivered),
        declines: declined::counts(&rows)
            .into_iter()
            .map(|(k, v)| (k.to_string(), v))
            .collect(),
        time_own: (total - times.routing - times.extraction).max(0.0),
        time_routing: times.routing,
        time_extraction: times.extraction,
    };
    summary::write(&folder, &record)?;
    add_acceptance(&folder, &result.acceptance)?;
    add_phases(&folder, &times.phases)?;
    Ok(match result.status {
        Status::Passed => Outcome::Passed,
        Status::FellBack => Outcome::FellBack,
    })
}

fn passes_guards(measured: &Noise, guards: floors::Guards) -> bool {
    let margin = floors::TOLERANCE + floors::ROUNDING;
    measured.setup > guards.setup + margin || measured.hold > guards.hold + margin
}

// The rounds run again with the guards raised to the measured noise only
// where that can change what is delivered: the run fell back to its last
// passing list (section 17.3). A final replay that passed was judged with
// the measured noise itself, and its routes are the ones that replay.
pub fn run_again(status: Status, measured: Option<&Noise>, guards: floors::Guards) -> bool {
    status == Status::FellBack && measured.is_some_and(|m| passes_guards(m, guards))
}

struct Setup<'a> {
    header: &'a Header,
    start_route: &'a mut StartRoute,
    noise: Option<Noise>,
    endpoint_noise: Option<&'a EndpointNoise>,
    guards: floors::Guards,
    start_rc: &'a Parasitics,
    patterns: &'a Patterns,
    protection: &'a Protection,
    protected: &'a Path,
}

// Passes, ECO rounds, the final replay with its noise measurement, one
// repair and the fall-back.
fn recover(
    settings: &Settings,
    folder: &Path,
    start: &crate::flow_api::Start,
    mut pool: Pool,
    setup: Setup,
    times: &mut Times,
) -> Result<Recovered> {
    let start_pairs: Vec<(Scene, SceneTiming)> = start
        .scenes
        .iter()
        .map(|s| (s.scene.clone(), s.timing.clone()))
        .collect();
    let area = summary::cell_area(&start.design, &start.library);
    let mut floors = Floors::new(&start_pairs, area, setup.guards);
    floors.join_slew = settings.join_slew;
    if let Some(path) = &settings.electrical_noise {
        let text = fs::read_to_string(path).map_err(|e| io_error(path, e))?;
        let measured = Noise::from_json(&text)
            .map_err(|m| Failure::input(format!("{}: {}", path.display(), m)))?;
        floors.take_noise(&measured);
    }
    if let Some(n) = &setup.noise {
        floors.take_noise(n);
    }
    eprintln!(
        "reclaim: spending margins: slew {:.3} ps, load {:.3} fF measured (5% of each limit at least); \
         pins of joined nets spend to the slew limit / {:.3}",
        floors.noise_slew,
        floors.noise_cap,
        1.0 + floors.join_slew
    );
    if let Some(e) = setup.endpoint_noise {
        floors.raise_guards(e);
    }
    let start_graph = Graph::build(&start.design, &start.library);
    let scene_refs: Vec<(&Scene, &SceneTiming)> =
        start.scenes.iter().map(|s| (&s.scene, &s.timing)).collect();
    let limits = RoleLimits {
        hold_guard: setup.guards.hold,
        ..RoleLimits::default()
    };
    let roles = protect::roles(
        &start.design,
        &start.library,
        &start_graph,
        setup.protection,
        &scene_refs,
        &limits,
    );
    let protected = setup.protected;
    let header = setup.header;
    let start_route = setup.start_route;

    let mut state = State {
        settings,
        folder: folder.to_path_buf(),
        lib: &start.library,
        start: &start.design,
        design: start.design.clone(),
        patterns: setup.patterns.clone(),
        declines: setup.protection.declines(&start.design),
        protection: setup.protection.clone(),
        roles,
        floors,
        noise: setup.noise.clone(),
        start_rc: setup.start_rc,
        overlay: Default::default(),
        timing: start.scenes.iter().map(|s| s.timing.clone()).collect(),
        lines: Vec::new(),
        info: Vec::new(),
        declined_options: HashSet::new(),
        declined_removals: HashSet::new(),
        declined_pads: RefCell::new(HashSet::new()),
        declined_pad_options: HashSet::new(),
        declined_setup_pads: HashSet::new(),
        declined_setup_pad_options: HashSet::new(),
        padded_cells: HashSet::new(),
        hold_padded: HashSet::new(),
        setup_pad_swaps: HashMap::new(),
        setup_pads: SetupPadCount::default(),
        retries: HashMap::new(),
        groups: Groups::default(),
        tree_drivers: None,
        outputs: output_pins(&start.library),
        batch_count: 0,
    };

    // Steps in order: buffer trees, hold cells, hold pads, setup pads, cell
    // options.
    // A chain of repeaters is a tree, so with trees rebuilt no repeater is
    // also offered for removal alone.
    let first = if settings.trees {
        Pass::Trees
    } else {
        Pass::Removals
    };
    for step in [first, Pass::Hold, Pass::Pads, Pass::SetupPads, Pass::Options] {
        let clock = Instant::now();
        let phase = times.begin();
        let batches = state.batch_count;
        let name = step.name();
        state.pass(&mut pool, step)?;
        times.end(&format!("passes {}", name), phase);
        eprintln!(
            "reclaim: step {}: {} batches, list at {} lines, {:.1} s",
            name,
            state.batch_count - batches,
            state.lines.len(),
            clock.elapsed().as_secs_f64()
        );
    }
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
    let mut list = state.list(header);
    let mut info = state.info.clone();
    let mut last_passing: Option<(ChangeList, PathBuf)> = None;
    let mut judged: Option<(ChangeList, Eco, Vec<SceneTiming>)> = None;
    let rounds_dir = folder.join("rounds");
    let mut rounds = 0;
    let mut last_round: Option<PathBuf> = None;
    let mut judged_noise: Option<(Noise, PathBuf)> = None;
    while rounds < settings.rounds.max(1) {
        rounds += 1;
        let phase = times.begin();
        let dir = rounds_dir.join(format!("round_{}", rounds));
        make_dir(&dir)?;
        changes::dry_replay(state.start, state.lib, &list)?;
        let list_path = dir.join("changes.tsv");
        changes::write(&list_path, &list)?;

        // Where memory allows, the no-edit reroute of the round's list runs
        // beside its ECO session, and serves as the final noise when the
        // round passes with the list unchanged.
        let beside = settings.round_noise && sessions_fit_beside(last_round.as_deref(), state.start);
        let round_session = || {
            eco(
                settings,
                &list_path,
                &dir.join("eco"),
                false,
                Some(protected),
            )
        };
        let (round_eco, round_noise) = if beside {
            std::thread::scope(|scope| {
                let noise = scope.spawn(|| {
                    let mut noise_times = Times::default();
                    measure_noise(settings, &start_pairs, &list, &dir.join("noise"), &mut noise_times)
                        .map(|noise| (noise, noise_times))
                });
                let done = round_session();
                let noise = noise
                    .join()
                    .unwrap_or_else(|_| Err(Failure::session("the no-edit reroute stopped".to_string())));
                (done, noise)
            })
        } else {
            (round_session(), Err(Failure::session(String::new())))
        };
        let round_eco = round_eco?;

        // A session beside another adds only the time by which it outlasts it
        let round_noise = match round_noise {
            Ok((noise, noise_times)) => {
                times.routing += (noise_times.routing - round_eco.routing_seconds()).max(0.0);
                times.extraction +=
                    (noise_times.extraction - round_eco.extract_seconds).max(0.0);
                Some(noise)
            }
            Err(failure) if beside => return Err(failure),
            Err(_) => None,
        };
        times.routing += round_eco.routing_seconds();
        times.extraction += round_eco.extract_seconds;
        last_round = Some(round_eco.out.clone());
        let mut round_pool = timers_on_eco(settings, &round_eco, &dir)?;
        let timing = read_timings(&mut round_pool, &dir, "eco")?;
        let blame = Blame::new(state.start, state.lib, &list)?;
        let mut verdict = judge(
            &state.floors,
            &timing,
            &allowance(&state.floors, state.noise.as_ref()),
            &blame,
        );
        let round_issues = start_route.issues(settings, &round_eco, times)?;
        verdict.route = new_violations(&round_issues) + round_eco.placement_fault();
        verdict.unrouted = round_eco.unrouted.len();
        verdict.protected_changed = round_eco.protected_changed();
        eprintln!(
            "reclaim: round {}: {} lines, {}",
            rounds,
            list.lines.len(),
            if verdict.passes() {
                "passed".into()
            } else {
                verdict.text()
            }
        );
        if verdict.passes() {
            round_pool.quit()?;
            last_passing = Some((list.clone(), round_eco.out.clone()));
            judged = Some((list.clone(), round_eco, timing));
            judged_noise = round_noise.map(|noise| (noise, dir.join("noise")));
            times.end(&format!("round {}", rounds), phase);
            break;
        }
        let backed = back_off(
            &mut state,
            &mut round_pool,
            &round_issues,
            &round_eco.unrouted,
            &list,
            &info,
            timing.clone(),
            &[],
            &dir.join("backoff"),
        )?;
        round_pool.quit()?;
        times.end(&format!("round {}", rounds), phase);
        if backed.list.lines == list.lines {
            judged = Some((list.clone(), round_eco, timing));
            break;
        }
        list = backed.list;
        info = backed.info;
    }

    // final replay on a fresh start, and the same nets rerouted with no edit
    let final_dir = folder.join("final");
    let noise_dir = folder.join("noise");
    let beside_route = sessions_fit_beside(last_round.as_deref(), state.start);
    let phase = times.begin();
    eprintln!(
        "reclaim: final replay, with the no-edit reroute beside its {}",
        if beside_route { "route" } else { "timing" }
    );
    let (replayed, noise_result) = match judged {
        Some((judged_list, judged_eco, judged_timing)) if judged_list.lines == list.lines => {
            let noise = match judged_noise.take() {
                Some((noise, from)) => {
                    eprintln!("reclaim: the no-edit reroute beside the last round serves as the final noise");
                    fs::rename(&from, &noise_dir).map_err(|e| io_error(&noise_dir, e))?;
                    Ok(Some(noise))
                }
                None if list.lines.is_empty() => Ok(None),
                None => measure_noise(settings, &start_pairs, &list, &noise_dir, times).map(Some),
            };
            (Ok((judged_list, judged_eco, judged_timing)), noise)
        }
        _ => replay_beside_noise(
            settings,
            &start_pairs,
            (state.start, state.lib),
            &list,
            (&final_dir, &noise_dir),
            protected,
            beside_route,
            times,
        ),
    };
    times.end("final replay and no-edit reroute", phase);
    let (mut delivered, mut final_eco, mut final_timing) = replayed?;
    let noise_result = noise_result?;
    let mut measured = None;
    if let Some(noise) = noise_result {
        eprintln!(
            "reclaim: no-edit reroute of {} nets: noise {:.3} ps setup, {:.3} ps hold",
            noise.net_count, noise.setup, noise.hold
        );
        state.floors.take_noise(&noise);
        measured = Some(noise);
    }
    let judge_final = |state: &State,
                       eco_run: &Eco,
                       timing: &[SceneTiming],
                       issues: &RouteIssues,
                       noise: Option<&Noise>|
     -> Verdict {
            let noise = noise.or(state.noise.as_ref());
            let mut verdict = judge_replay(
                &state.floors,
                timing,
                &setup_allowance(&state.floors, noise),
            );
            verdict.route = new_violations(issues) + eco_run.placement_fault();
            verdict.unrouted = eco_run.unrouted.len();
            verdict.protected_changed = eco_run.protected_changed();
            verdict
        };
    let final_issues = start_route.issues(settings, &final_eco, times)?;
    let mut verdict = judge_final(&state, &final_eco, &final_timing, &final_issues, measured.as_ref());
    let mut status = Status::Passed;
    if !verdict.accepted.is_empty() {
        eprintln!(
            "reclaim: final replay: {} setup endpoints below their bar floor, within the reroute noise",
            verdict.accepted.len()
        );
    }

    let mut repair_noise: Option<Noise> = None;
    if !verdict.passes() && !delivered.lines.is_empty() {
        // one repair, then the replay again
        let phase = times.begin();
        eprintln!("reclaim: final replay: {}; repairing once", verdict.text());
        let repair_dir = folder.join("repair");
        make_dir(&repair_dir)?;
        let mut repair_pool = timers_on_eco(settings, &final_eco, &repair_dir)?;
        let backed = back_off(
            &mut state,
            &mut repair_pool,
            &final_issues,
            &final_eco.unrouted,
            &delivered,
            &info,
            final_timing.clone(),
            &verdict.accepted,
            &repair_dir.join("backoff"),
        )?;
        repair_pool.quit()?;
        let mut repaired = false;
        if backed.list.lines != delivered.lines {
            // The rebuilt list reroutes other nets, so it is judged against
            // a no-edit reroute of its own nets.
            let repair_noise_dir = repair_dir.join("noise");
            let beside = sessions_fit_beside(Some(&final_eco.out), state.start);
            let (replayed, repair_noise_result) = replay_beside_noise(
                settings,
                &start_pairs,
                (state.start, state.lib),
                &backed.list,
                (&repair_dir.join("replay"), &repair_noise_dir),
                protected,
                beside,
                times,
            );
            let (l, e, t) = replayed?;
            repair_noise = repair_noise_result?;
            if let Some(noise) = &repair_noise {
                eprintln!(
                    "reclaim: no-edit reroute of the repaired list's {} nets: noise {:.3} ps setup, {:.3} ps hold",
                    noise.net_count, noise.setup, noise.hold
                );
                state.floors.take_noise(noise);
            }
            let issues = start_route.issues(settings, &e, times)?;
            let judging = repair_noise.as_ref().or(measured.as_ref());
            let again = judge_final(&state, &e, &t, &issues, judging);
            if again.passes() {
                delivered = l;
                final_eco = e;
                final_timing = t;
                repaired = true;
                if let Some(mut noise) = repair_noise.take() {
                    if noise_dir.exists() {
                        make_dir(&final_dir)?;
                        let moved = final_dir.join("noise");
                        fs::rename(&noise_dir, &moved).map_err(|e| io_error(&moved, e))?;
                    }
                    move_noise(&repair_noise_dir, &noise_dir, &mut noise)?;
                    measured = Some(noise);
                }
            } else {
                verdict = again;
            }
        }
        times.end("repair and its replay", phase);
        if !repaired {
            eprintln!(
                "reclaim: final replay still fails ({}); delivering the last passing list",
                verdict.text()
            );
            let fallback = last_passing
                .clone()
                .map(|(l, _)| l)
                .unwrap_or_else(|| ChangeList::new(header.clone(), Vec::new()));
            // a line already declined, by the repair for one, keeps its one row
            let mut kept: HashSet<(String, String)> = fallback
                .lines
                .iter()
                .map(|l| (backoff::line_object(l), backoff::line_option(l)))
                .collect();
            kept.extend(
                state
                    .declines
                    .iter()
                    .map(|d| (d.object.clone(), d.option.clone())),
            );
            for line in &delivered.lines {
                if !kept.contains(&(backoff::line_object(line), backoff::line_option(line))) {
                    state.declines.push(
                        Decline::new(
                            &backoff::line_object(line),
                            &backoff::line_option(line),
                            "final_replay",
                        )
                        .at("-", verdict.text()),
                    );
                }
            }
            let (l, e, t) = match last_passing {
                Some((l, out)) if l.lines == fallback.lines => {
                    let mut pool = timers_on(
                        settings,
                        &out.join("design.odb"),
                        &out.join("slow.spef"),
                        &out.join("fast.spef"),
                        &final_dir,
                    )?;
                    let t = read_timings(&mut pool, &final_dir, "fallback")?;
                    pool.quit()?;
                    (l, read_eco(&out)?, t)
                }
                _ => replay_and_time(
                    settings,
                    state.start,
                    state.lib,
                    &fallback,
                    &folder.join("fallback"),
                    protected,
                    times,
                )?,
            };
            delivered = l;
            final_eco = e;
            final_timing = t;
            status = Status::FellBack;
        }
    }

    // the delivered result's setup misses that the noise accepts
    let allow = setup_allowance(&state.floors, measured.as_ref().or(state.noise.as_ref()));
    let names: Vec<String> = state.floors.scenes.iter().map(|f| f.scene.name()).collect();
    let accepted = if delivered.lines.is_empty() {
        Vec::new()
    } else {
        judge_replay(&state.floors, &final_timing, &allow).accepted
    };
    let raised = state
        .floors
        .scenes
        .iter()
        .flat_map(|f| f.endpoints.values())
        .filter(|e| {
            e.setup_guard > state.floors.guards.setup + floors::TOLERANCE
                || e.hold_guard > state.floors.guards.hold + floors::TOLERANCE
        })
        .count();
    let noises: Vec<&Noise> = measured.iter().chain(repair_noise.iter()).collect();
    let below_noise = state.floors.below_any_noise(&noises);
    let acceptance = Acceptance {
        allowance: names.iter().cloned().zip(allow.scenes.iter().copied()).collect(),
        endpoints: accepted
            .into_iter()
            .map(|m| {
                let loss = allow.endpoint(m.scene, &m.pin);
                (names[m.scene].clone(), m, loss)
            })
            .collect(),
        raised,
        below_noise,
        setup_pads: state.setup_pads,
    };

    Ok(Recovered {
        delivered,
        eco: final_eco,
        timing: final_timing,
        status,
        declines: state.declines,
        rounds,
        measured,
        other_noise: repair_noise,
        acceptance,
    })
}

// Reroutes the nets of a list with no edit and compares every scene's
// endpoints with the start's. A session whose repair failed, which the
// kernel does when memory runs out, leaves a database less clean than the
// replay's, so it runs once more.
fn measure_noise(
    settings: &Settings,
    start: &[(Scene, SceneTiming)],
    list: &ChangeList,
    dir: &Path,
    times: &mut Times,
) -> Result<Noise> {
    make_dir(dir)?;
    let path = dir.join("changes.tsv");
    changes::write(&path, list)?;
    let mut done = eco(settings, &path, &dir.join("eco"), true, None)?;
    times.routing += done.routing_seconds();
    times.extraction += done.extract_seconds;
    if done.repair_failed > 0 {
        eprintln!("reclaim: the no-edit session's repair failed; running the session again");
        let first = dir.join("eco.failed");
        let _ = fs::remove_dir_all(&first);
        fs::rename(dir.join("eco"), &first).map_err(|e| io_error(&first, e))?;
        done = eco(settings, &path, &dir.join("eco"), true, None)?;
        times.routing += done.routing_seconds();
        times.extraction += done.extract_seconds;
    }
    no_edit_routed(&done)?;
    let mut pool = timers_on_eco(settings, &done, dir)?;
    let after = read_timings(&mut pool, dir, "noise")?;
    pool.quit()?;
    let after: Vec<(Scene, SceneTiming)> =
        start.iter().map(|(s, _)| s.clone()).zip(after).collect();
    let nets = done.rerouted()?;
    let mut noise = Noise::measure(start, &after, &path.to_string_lossy(), nets.len());
    noise.nets = nets;
    write_file(&dir.join("noise.json"), &noise_json(&noise, &done))?;
    write_file(&dir.join("noise_endpoints.tsv"), &noise.endpoints_tsv())?;
    if done.repair_failed > 0 {
        eprintln!(
            "reclaim: the no-edit session's repair failed again; the noise is measured on a database with {} markers",
            done.issues.violations.len()
        );
    }
    Ok(noise)
}

// A no-edit reroute that leaves a net open has no noise to measure
fn no_edit_routed(done: &Eco) -> Result<()> {
    if done.unrouted.is_empty() {
        return Ok(());
    }
    Err(Failure::session(format!(
        "the no-edit reroute in {} left {} nets without a wire: {}",
        done.out.display(),
        done.unrouted.len(),
        done.unrouted.join(" ")
    )))
}

// noise.json with the markers that the no-edit database kept and whether
// its repair failed
fn noise_json(noise: &Noise, done: &Eco) -> String {
    let mut value: serde_json::Value = serde_json::from_str(&noise.to_json()).unwrap_or_default();
    if let Some(object) = value.as_object_mut() {
        object.insert("markers".into(), (done.issues.violations.len() as u64).into());
        object.insert("repair_failed".into(), (done.repair_failed > 0).into());
    }
    serde_json::to_string_pretty(&value).unwrap_or_default() + "\n"
}

// Peak memory of the sessions in an ECO folder, MB, from the router's
// messages
fn session_peak(out: &Path) -> Option<f64> {
    let mut peak: Option<f64> = None;
    let mut logs = vec![out.join("eco.log")];
    if let Ok(entries) = fs::read_dir(out) {
        for entry in entries.flatten() {
            if entry.file_name().to_string_lossy().starts_with("repair") {
                logs.push(entry.path().join("repair.log"));
            }
        }
    }
    for log in logs {
        let Ok(text) = fs::read_to_string(&log) else {
            continue;
        };
        for line in text.lines() {
            if let Some((_, rest)) = line.split_once("peak = ") {
                if let Some(mb) = rest.split_whitespace().next().and_then(|x| x.parse::<f64>().ok()) {
                    peak = Some(peak.map_or(mb, |p| p.max(mb)));
                }
            }
        }
    }
    peak
}

fn memory_total() -> Option<f64> {
    let text = fs::read_to_string("/proc/meminfo").ok()?;
    let line = text.lines().find(|l| l.starts_with("MemTotal:"))?;
    let kb: f64 = line.split_whitespace().nth(1)?.parse().ok()?;
    Some(kb / 1024.0)
}

// Two ECO sessions side by side may each hold their route's memory while
// one repairs, so they share the machine only where three such peaks fit.
// Before any session has run the peak is taken from the instance count, at
// the 0.162 MB an instance that the full-size image pipeline's sessions
// reached (17,397 MB at 107,714 instances).
fn sessions_fit_beside(round: Option<&Path>, start: &Design) -> bool {
    let estimate = 0.162 * start.instances.len() as f64;
    let peak = round.and_then(session_peak).unwrap_or(estimate);
    match memory_total() {
        Some(total) => 3.0 * peak < 0.9 * total,
        None => false,
    }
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
    let done = replay_eco(settings, start, lib, list, dir, protected, times)?;
    time_eco(settings, list, done, dir)
}

fn replay_eco(
    settings: &Settings,
    start: &Design,
    lib: &Library,
    list: &ChangeList,
    dir: &Path,
    protected: &Path,
    times: &mut Times,
) -> Result<Eco> {
    make_dir(dir)?;
    changes::dry_replay(start, lib, list)?;
    let path = dir.join("changes.tsv");
    changes::write(&path, list)?;
    let done = eco(
        settings,
        &path,
        &dir.join("eco"),
        false,
        Some(protected),
    )?;
    times.routing += done.routing_seconds();
    times.extraction += done.extract_seconds;
    Ok(done)
}

fn time_eco(
    settings: &Settings,
    list: &ChangeList,
    done: Eco,
    dir: &Path,
) -> Result<(ChangeList, Eco, Vec<SceneTiming>)> {
    let mut pool = timers_on_eco(settings, &done, dir)?;
    let timing = read_timings(&mut pool, dir, "replay")?;
    pool.quit()?;
    Ok((list.clone(), done, timing))
}

type Replayed = (ChangeList, Eco, Vec<SceneTiming>);

// The replay of a list and the no-edit reroute of its nets. The no-edit
// session runs beside the replay where memory allows, and otherwise starts
// once the replay's ECO session has ended, beside its timing: at full size
// each session keeps about 14 GB after its route, and its repair takes as
// much again.
#[allow(clippy::too_many_arguments)]
fn replay_beside_noise(
    settings: &Settings,
    start_pairs: &[(Scene, SceneTiming)],
    (start, lib): (&Design, &Library),
    list: &ChangeList,
    (replay_dir, noise_dir): (&Path, &Path),
    protected: &Path,
    beside_route: bool,
    times: &mut Times,
) -> (Result<Replayed>, Result<Option<Noise>>) {
    let noise_run = |times: &mut Times| -> Result<Option<Noise>> {
        if list.lines.is_empty() {
            return Ok(None);
        }
        measure_noise(settings, start_pairs, list, noise_dir, times).map(Some)
    };
    let in_parallel = |times: &mut Times,
                       replay: &dyn Fn(&mut Times) -> Result<Replayed>| {
        std::thread::scope(|scope| {
            let beside = scope.spawn(|| {
                let mut noise_times = Times::default();
                noise_run(&mut noise_times).map(|noise| (noise, noise_times))
            });
            let before = (times.routing, times.extraction);
            let replayed = replay(times);
            let (routed, extracted) = (times.routing - before.0, times.extraction - before.1);
            let noise = match beside.join() {
                Ok(result) => result.map(|(noise, noise_times)| {
                    times.routing += (noise_times.routing - routed).max(0.0);
                    times.extraction += (noise_times.extraction - extracted).max(0.0);
                    noise
                }),
                Err(_) => Err(Failure::session("the no-edit reroute stopped".to_string())),
            };
            (replayed, noise)
        })
    };
    if beside_route {
        return in_parallel(times, &|times: &mut Times| {
            replay_and_time(settings, start, lib, list, replay_dir, protected, times)
        });
    }
    match replay_eco(settings, start, lib, list, replay_dir, protected, times) {
        Err(failure) => (Err(failure), Ok(None)),
        Ok(session) => {
            let session = std::cell::RefCell::new(Some(session));
            in_parallel(times, &|_times: &mut Times| match session.borrow_mut().take() {
                Some(done) => time_eco(settings, list, done, replay_dir),
                None => Err(Failure::session("the replay was timed twice".to_string())),
            })
        }
    }
}

// Moves a no-edit reroute's folder, and the list path that its noise names
fn move_noise(from: &Path, to: &Path, noise: &mut Noise) -> Result<()> {
    fs::rename(from, to).map_err(|e| io_error(to, e))?;
    noise.changes = to.join("changes.tsv").to_string_lossy().into_owned();
    let file = to.join("noise.json");
    let text = fs::read_to_string(&file).map_err(|e| io_error(&file, e))?;
    let mut value: serde_json::Value = serde_json::from_str(&text)
        .map_err(|e| Failure::session(format!("{}: {}", file.display(), e)))?;
    if let Some(object) = value.as_object_mut() {
        object.insert("changes".into(), noise.changes.clone().into());
    }
    write_file(&file, &(serde_json::to_string_pretty(&value).unwrap_or_default() + "\n"))
}

// ============================================================================
// replay
// ============================================================================

fn check_empty(output: &Path) -> Result<()> {
    if output.exists() {
        let mut entries = fs::read_dir(output).map_err(|e| io_error(output, e))?;
        if entries.next().is_some() {
            return Err(Failure::input(format!(
                "output folder {} is not empty",
                output.display()
            )));
        }
    }
    Ok(())
}

// A replay that fails leaves no output folder behind, or an empty one where
// it found one.
pub fn replay(
    settings: &Settings,
    changes_path: &Path,
    output: &Path,
    no_edits: bool,
) -> Result<Outcome> {
    check_empty(output)?;
    let list = changes::read(changes_path)?;
    let existed = output.exists();
    make_dir(output)?;
    let result = replay_into(settings, changes_path, &list, output, no_edits);

    // A list that does not replay leaves nothing; a session that failed
    // keeps its logs, which the message names.
    if let Err(failure) = &result {
        if failure.code != crate::EXIT_SESSION {
            clear_output(output, existed);
        }
    }
    result
}

// Reroutes with no edit every net that a run may reroute, so that each
// endpoint's loss bounds what any list's reroute moves it. Its
// noise_endpoints.tsv is what guard.endpoint_noise reads.
pub fn start_noise(settings: &Settings, output: &Path) -> Result<Outcome> {
    check_empty(output)?;
    let existed = output.exists();
    make_dir(output)?;
    let result = start_noise_into(settings, output);
    if let Err(failure) = &result {
        if failure.code != crate::EXIT_SESSION {
            clear_output(output, existed);
        }
    }
    result
}

fn start_noise_into(settings: &Settings, output: &Path) -> Result<Outcome> {
    let work = output.join("start");
    make_dir(&work)?;
    let (start, pool) = open_start(settings, &work)?;
    pool.quit()?;
    let header = Header {
        start: fingerprint(settings, &work)?,
        settings: settings.hash.clone(),
        dbu: start.design.dbu,
    };
    let patterns = Patterns {
        instances: settings.protect_instances.clone(),
        nets: settings.protect_nets.clone(),
        dont_use: settings.dont_use.clone(),
    };
    let protection = Protection::find(&start.design, &start.library, &patterns);
    let lines: Vec<EditLine> = start
        .design
        .nets
        .iter()
        .enumerate()
        .filter(|(n, net)| {
            protection.net_free(*n)
                && !net.special
                && net.sigtype == "SIGNAL"
                && net.pins.len() >= 2
                && (net.wire_dbu > 0 || net.vias > 0)
        })
        .map(|(_, net)| EditLine {
            group: 0,
            edit: Edit::Reroute {
                net: net.name.clone(),
            },
        })
        .collect();
    eprintln!("reclaim: rerouting {} nets with no edit", lines.len());
    let list = ChangeList::new(header, lines);
    let path = output.join("changes.tsv");
    changes::write(&path, &list)?;
    replay_into(settings, &path, &list, output, true)
}

fn replay_into(
    settings: &Settings,
    changes_path: &Path,
    list: &ChangeList,
    output: &Path,
    no_edits: bool,
) -> Result<Outcome> {
    // A list may replay under other settings, so a changed settings hash is
    // reported and not refused.
    if list.header.settings != settings.hash {
        eprintln!(
            "reclaim: the change list was written under settings {}, and replays under {}",
            list.header.settings, settings.hash
        );
    }
    if !no_edits {
        let done = eco(settings, changes_path, output, false, None)?;
        eprintln!(
            "reclaim: replayed {} lines: {} DRC markers, {} rerouted nets without a wire, {} protected nets changed",
            list.lines.len(),
            done.issues.violations.len(),
            done.unrouted.len(),
            done.protected_changed()
        );
        return Ok(Outcome::Passed);
    }

    // reroute the list's nets with no edit, then compare every scene's
    // endpoints with the start's
    let done = eco(settings, changes_path, output, true, None)?;
    no_edit_routed(&done)?;
    let work = output.join("timing");
    let (start, pool) = open_start(settings, &work)?;
    pool.quit()?;
    let mut pool = timers_on_eco(settings, &done, &work)?;
    let after = read_timings(&mut pool, &work, "replay")?;
    pool.quit()?;
    let scenes: Vec<Scene> = start.scenes.iter().map(|s| s.scene.clone()).collect();
    let before: Vec<(Scene, SceneTiming)> = start
        .scenes
        .into_iter()
        .map(|s| (s.scene, s.timing))
        .collect();
    let after: Vec<(Scene, SceneTiming)> = scenes.into_iter().zip(after).collect();
    let nets = done.rerouted()?;
    let mut noise = Noise::measure(&before, &after, &changes_path.to_string_lossy(), nets.len());
    noise.nets = nets;
    write_file(&output.join("noise.json"), &noise_json(&noise, &done))?;
    write_file(&output.join("noise_endpoints.tsv"), &noise.endpoints_tsv())?;
    eprintln!(
        "reclaim: reroute noise {:.3} ps setup, {:.3} ps hold over {} nets",
        noise.setup, noise.hold, noise.net_count
    );
    Ok(Outcome::Passed)
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn access_pins_come_from_the_router_errors() {
        let log = "[INFO DRT-0195] Start 2nd optimization iteration.\n\
                   [ERROR DRT-1231] Pin u_a.meta\\[3\\]$_DFF_PN0_/RESETN does not have access point\n\
                   \x20   Completing 90% with 198 violations.\n\
                   [ERROR DRT-1231] Pin u_a.meta\\[3\\]$_DFF_PN0_/RESETN does not have access point\n\
                   [ERROR DRT-1231] Pin clk does not have access point\n";
        assert_eq!(
            access_terms(log),
            vec![
                "u_a.meta\\[3\\]$_DFF_PN0_/RESETN".to_string(),
                "clk".to_string()
            ]
        );
        assert!(access_terms("[ERROR DRT-0053] no pin\n").is_empty());
    }

    // eco.tsv as eco.tcl writes it for a session with one removal, no
    // marker and no legalization; each change replaces a row's value, adds
    // the row, or with None leaves it out.
    fn eco_report(changes: &[(&str, Option<&str>)]) -> String {
        let rows = [
            ("mode", "edits"),
            ("instances_before", "730"),
            ("cells_before", "412"),
            ("lines", "1"),
            ("protected_nets", "6"),
            ("check_placement", "ok"),
            ("instances_after", "729"),
            ("cells_after", "411"),
            ("access_retries", "0"),
            ("nets_rerouted_extra", ""),
            ("nets_rerouted", "1"),
            ("rerouted_nets", "_164_"),
            ("nets_ripped", ""),
            ("nets_held", "6"),
            ("blocked_pins", ""),
            ("pin_access_copied", "0"),
            ("pin_access_cleared", "0"),
            ("router_violations", "0"),
            ("nets_unrouted", ""),
            ("protected_changed", "0"),
            ("protected_changed_nets", ""),
            ("markers_before_repair", "0"),
            ("repair_markers", "0"),
            ("repair_nets", ""),
            ("repair_failed", "0"),
            ("repair_taken", "0"),
            ("repair_pass_limit", "2"),
            ("repair_passes", "0"),
            ("repair_access_retries", "0"),
            ("route_violations", "0"),
            ("drc_markers", ""),
            ("seconds_read", "1.2"),
            ("seconds_edit", "0.3"),
            ("seconds_route", "14.0"),
            ("seconds_write", "0.8"),
            ("seconds_check", "5.1"),
            ("seconds_extract", "2.0"),
        ];
        let mut text = String::from("key\tvalue\n");
        for (key, value) in rows {
            match changes.iter().find(|(k, _)| *k == key) {
                Some((_, Some(changed))) => text.push_str(&format!("{}\t{}\n", key, changed)),
                Some((_, None)) => {}
                None => text.push_str(&format!("{}\t{}\n", key, value)),
            }
        }
        for (key, value) in changes {
            if let (false, Some(value)) = (rows.iter().any(|(k, _)| k == key), value) {
                text.push_str(&format!("{}\t{}\n", key, value));
            }
        }
        text
    }

    // Reads a report from a folder of its own
    fn read_report(name: &str, text: &str) -> Result<Eco> {
        let folder = std::env::temp_dir().join(format!("reclaim-flow-{}-{}", name, std::process::id()));
        fs::create_dir_all(&folder).unwrap();
        fs::write(folder.join("eco.tsv"), text).unwrap();
        let done = read_eco(&folder);
        fs::remove_dir_all(&folder).ok();
        done
    }

    fn session_failure(done: Result<Eco>, what: &str) -> Failure {
        match done {
            Ok(_) => panic!("read: {}", what),
            Err(failure) => {
                assert_eq!(failure.code, crate::EXIT_SESSION, "{}: {}", what, failure.message);
                failure
            }
        }
    }

    #[test]
    fn drc_markers_must_agree_with_their_count() {
        let read = |rows: &[(&str, Option<&str>)]| read_report("markers", &eco_report(rows));

        let done = read(&[
            ("route_violations", Some("2")),
            (
                "drc_markers",
                Some("{Short M2 1500 2000 2500 3000 {net:net773 net:net819}} {EOL M3 0 0 100 100 {}}"),
            ),
        ])
        .unwrap();
        let centres: Vec<(i64, i64)> = done.issues.violations.iter().map(Marker::centre).collect();
        assert_eq!(centres, vec![(2000, 2500), (50, 50)]);
        assert_eq!(
            done.issues.violations[0].sources,
            vec!["net:net773", "net:net819"]
        );
        assert!(read(&[]).unwrap().issues.violations.is_empty());

        // a missing, unread or miscounted list fails the session
        for rows in [
            vec![("route_violations", Some("1"))],
            vec![("route_violations", Some("1")), ("drc_markers", None)],
            vec![("drc_markers", None)],
            vec![("route_violations", Some("2")), ("drc_markers", Some("{Short M2 0 0 1 1 {net:a}}"))],
            vec![("drc_markers", Some("{Short M2 0 0 1 1 {net:a}}"))],
            vec![("route_violations", Some("1")), ("drc_markers", Some("{Short M2 0 0 1 {net:a}}"))],
            vec![("route_violations", Some("1")), ("drc_markers", Some("{Short M2 0 0 1 1 {net:a}"))],
            vec![("route_violations", Some("many"))],
            vec![("route_violations", None)],
        ] {
            session_failure(read(&rows), &format!("{:?}", rows));
        }
    }

    #[test]
    fn every_row_written_by_each_session_is_required() {
        let done = read_report("full", &eco_report(&[])).unwrap();
        assert_eq!(done.protected_changed(), 0);
        assert_eq!(done.placement_fault(), 0);
        assert!(done.unrouted.is_empty() && !done.no_edits);
        assert_eq!(done.repair_failed, 0);
        assert!((done.routing_seconds() - 21.4).abs() < 1e-9);
        assert!((done.extract_seconds - 2.0).abs() < 1e-9);

        let full = eco_report(&[]);
        for line in full.lines().skip(1) {
            let key = line.split('\t').next().unwrap();
            let failure = session_failure(read_report("row", &eco_report(&[(key, None)])), key);
            assert!(
                failure.message.contains("eco.tsv") && failure.message.contains(key),
                "{}: {}",
                key,
                failure.message
            );
        }

        // counts, times, the mode and the placement check must parse
        for (key, value) in [
            ("lines", ""),
            ("repair_failed", "no"),
            ("repair_taken", "-1"),
            ("nets_held", "2.5"),
            ("seconds_route", ""),
            ("seconds_check", "fast"),
            ("seconds_extract", "-1"),
            ("mode", "edit"),
            ("check_placement", ""),
            ("nets_unrouted", "{open"),
            ("blocked_pins", "{u1/A}"),
        ] {
            let failure = session_failure(read_report("value", &eco_report(&[(key, Some(value))])), key);
            assert!(failure.message.contains(key), "{}: {}", key, failure.message);
        }

        // a header or row that does not parse
        for text in [
            full.replacen("key\tvalue\n", "", 1),
            full.replacen("lines\t1\n", "lines 1\n", 1),
            format!("{}lines\t1\n", full),
            format!("{}\n", full),
        ] {
            session_failure(read_report("rows", &text), &text);
        }

        // rows written only where their step ran
        let done = read_report(
            "sometimes",
            &eco_report(&[
                ("fillers_cleared", Some("14")),
                ("cells_moved", Some("1")),
                ("cells_off_held", Some("0")),
                ("cells_on_held", Some("")),
                ("repair_markers_after", Some("0")),
                ("seconds_legalize", Some("0.5")),
                ("seconds_repair", Some("3.0")),
            ]),
        )
        .unwrap();
        assert!((done.routing_seconds() - 24.9).abs() < 1e-9);
        for (key, value) in [
            ("cells_moved", "one"),
            ("cells_on_held", "{u1"),
            ("repair_markers_after", ""),
            ("seconds_legalize", "x"),
            ("seconds_repair", ""),
        ] {
            session_failure(read_report("sometimes", &eco_report(&[(key, Some(value))])), key);
        }
    }

    #[test]
    fn protected_changed_must_be_a_count() {
        for value in ["", "two", "1.5"] {
            let failure = session_failure(
                read_report("protected", &eco_report(&[("protected_changed", Some(value))])),
                value,
            );
            assert!(failure.message.contains("protected_changed"), "{}", failure.message);
        }
        session_failure(
            read_report("protected", &eco_report(&[("protected_changed", None)])),
            "no protected_changed",
        );

        // the count agrees with the names
        let done = read_report(
            "protected",
            &eco_report(&[
                ("protected_changed", Some("2")),
                ("protected_changed_nets", Some("clknet_0_clk {ram0.d\\[3\\]}")),
            ]),
        )
        .unwrap();
        assert_eq!(done.protected_changed(), 2);
        session_failure(
            read_report("protected", &eco_report(&[("protected_changed", Some("1"))])),
            "a count without its net",
        );
    }

    #[test]
    fn placement_check_must_be_reported() {
        session_failure(
            read_report("placement", &eco_report(&[("check_placement", None)])),
            "no check_placement",
        );
        session_failure(
            read_report("placement", &eco_report(&[("check_placement", Some("maybe"))])),
            "check_placement maybe",
        );
        let done = read_report(
            "placement",
            &eco_report(&[("check_placement", Some("fail: [ERROR DPL-0036] Detailed placement failed."))]),
        )
        .unwrap();
        assert_eq!(done.placement_fault(), 1);
    }

    #[test]
    fn unrouted_nets_fail_routing_and_revert_their_edit() {
        use crate::estimate::testlib;

        let done = read_report("open", &eco_report(&[("nets_unrouted", Some("n3 {dpath.a\\[3\\]}"))])).unwrap();
        assert_eq!(done.unrouted, vec!["n3", "dpath.a\\[3\\]"]);

        let verdict = Verdict {
            unrouted: done.unrouted.len(),
            ..Default::default()
        };
        assert!(!verdict.passes());
        assert!(verdict.text().contains("2 rerouted nets left without a wire"), "{}", verdict.text());

        // r0 -n0- u0 -n1- u1 -n2- u2 -n3- r1
        let design = testlib::chain(&["BUFx4_SL", "BUFx4_SL", "BUFx4_SL"]);
        let line = |edit: Edit, group: u32| EditLine { group, edit };
        let list = ChangeList::new(
            Header {
                start: "0".repeat(64),
                settings: "0".repeat(64),
                dbu: 1000,
            },
            vec![
                line(
                    Edit::Swap {
                        inst: "u0".into(),
                        old: "BUFx4_SL".into(),
                        new: "BUFx4_L".into(),
                    },
                    0,
                ),
                line(
                    Edit::RemoveBuffer {
                        inst: "u1".into(),
                        master: "BUFx4_SL".into(),
                        kept_net: "n1".into(),
                        removed_net: "n2".into(),
                    },
                    0,
                ),
                line(
                    Edit::Resize {
                        inst: "u2".into(),
                        old: "BUFx4_SL".into(),
                        new: "BUFx2_SL".into(),
                        x: 3000,
                        y: 0,
                        orient: "R0".into(),
                    },
                    0,
                ),
            ],
        );
        let info = vec![LineInfo::default(); 3];
        let reverted = |unrouted: &[&str], plan: backoff::Plan| {
            let mut plan = plan;
            let names: Vec<String> = unrouted.iter().map(|n| n.to_string()).collect();
            revert_unrouted(&mut plan, &design, &list, &info, &names);
            plan.revert
                .iter()
                .map(|(k, decline)| (*k, decline.reason, decline.detail.clone()))
                .collect::<Vec<_>>()
        };

        // the structural edit on the open net, and no swap on it
        assert_eq!(
            reverted(&["n3"], Default::default()),
            vec![(2, "backoff_route", "net n3 left without a wire".to_string())]
        );
        assert_eq!(
            reverted(&["n1"], Default::default()),
            vec![(1, "backoff_route", "net n1 left without a wire".to_string())]
        );
        assert!(reverted(&["n0"], Default::default()).is_empty());
        assert!(reverted(&[], Default::default()).is_empty());

        // an edit already planned is not reverted twice
        let planned = backoff::Plan {
            revert: vec![(2, Decline::new("u2", "resize BUFx2_SL", "backoff_setup"))],
            ..Default::default()
        };
        assert_eq!(reverted(&["n3"], planned).len(), 1);

        // the estimate's nets count as the line's own
        let mut wide = info.clone();
        wide[1].nets = vec!["n7".into()];
        let mut plan = backoff::Plan::default();
        revert_unrouted(&mut plan, &design, &list, &wide, &["n7".to_string()]);
        assert_eq!(plan.revert.iter().map(|(k, _)| *k).collect::<Vec<_>>(), vec![1]);

        // a tree's reroute line takes its group back once, a lone one nothing
        let mut tree = list.clone();
        tree.lines[1].group = 4;
        tree.lines.push(line(Edit::Reroute { net: "n9".into() }, 4));
        tree.lines.push(line(Edit::Reroute { net: "n9".into() }, 4));
        tree.lines.push(line(Edit::Reroute { net: "n8".into() }, 0));
        let tree_info = vec![LineInfo::default(); tree.lines.len()];
        let mut plan = backoff::Plan::default();
        let open = ["n9".to_string(), "n8".to_string()];
        revert_unrouted(&mut plan, &design, &tree, &tree_info, &open);
        assert_eq!(plan.revert.iter().map(|(k, _)| *k).collect::<Vec<_>>(), vec![3]);
    }

    #[test]
    fn rerouted_nets_come_from_the_report_rows() {
        assert_eq!(
            tcl_words(r#"_164_ {dpath.a\[3\]} "x y" b\ c {a {b} c}"#).unwrap(),
            vec!["_164_", r"dpath.a\[3\]", "x y", "b c", "a {b} c"]
        );
        assert!(tcl_words("{open").is_err());
        assert!(tcl_words("{a}b").is_err());

        let row = |pairs: &[(&str, &str)]| Eco {
            out: PathBuf::from("eco"),
            report: pairs
                .iter()
                .map(|(k, v)| (k.to_string(), v.to_string()))
                .collect(),
            ..Default::default()
        };
        let done = row(&[
            ("rerouted_nets", r"net133 {dpath.a\[3\]}"),
            ("nets_ripped", "_164_ net133"),
            ("nets_rerouted_extra", ""),
        ]);
        assert_eq!(
            done.rerouted().unwrap(),
            vec!["_164_", r"dpath.a\[3\]", "net133"]
        );
        let old = row(&[("nets_ripped", ""), ("nets_rerouted_extra", "")]);
        assert!(old.rerouted().is_err());
    }

    #[test]
    fn noise_forgives_only_what_no_edit_caused() {
        use crate::estimate::testlib;
        use crate::floors::Guards;
        use crate::model::Endpoint;
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_SL", "BUFx2_SL"]);
        let scene = Scene {
            mode: "func".into(),
            corner: "slow".into(),
        };
        let mut t = SceneTiming::default();
        t.endpoints.push(Endpoint {
            pin: "r1/D".into(),
            setup_slack: Some(3.5),
            hold_slack: Some(1.0),
            clock: "c".into(),
        });
        t.endpoints.push(Endpoint {
            pin: "u1/A".into(),
            setup_slack: Some(3.0),
            hold_slack: Some(-2.0),
            clock: "c".into(),
        });
        let floors = Floors::new(
            &[(scene.clone(), t.clone())],
            0.0,
            Guards {
                setup: 10.0,
                hold: 5.0,
            },
        );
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
        let allow = allowance(&floors, Some(&noise));
        let header = Header {
            start: "-".into(),
            settings: "-".into(),
            dbu: 1000,
        };
        let empty = Blame::new(&design, &lib, &ChangeList::new(header.clone(), vec![])).unwrap();

        // setup down 1 ps and a new hold miss: the first is noise, the second never
        let mut worse = t.clone();
        worse.endpoints[0].setup_slack = Some(2.0);
        worse.endpoints[0].hold_slack = Some(-1.0);
        let verdict = judge(&floors, &[worse.clone()], &allow, &empty);
        assert_eq!(verdict.forgiven, 1);
        assert_eq!(verdict.misses.len(), 1);
        assert!(verdict.misses[0].hold);

        // an endpoint failing hold at the start may move within the noise
        let mut old_fail = t.clone();
        old_fail.endpoints[1].hold_slack = Some(-2.4);
        assert!(judge(&floors, &[old_fail], &allow, &empty).passes());

        // the same setup loss with a swap in the endpoint's fan-in is not noise
        let swap = EditLine {
            group: 0,
            edit: Edit::Swap {
                inst: "u1".into(),
                old: "BUFx2_SL".into(),
                new: "BUFx2_L".into(),
            },
        };
        let edited = Blame::new(&design, &lib, &ChangeList::new(header, vec![swap])).unwrap();
        worse.endpoints[0].hold_slack = Some(1.0);
        let verdict = judge(&floors, &[worse.clone()], &allow, &edited);
        assert_eq!((verdict.forgiven, verdict.misses.len()), (0, 1));

        // beyond one endpoint's noise it is a miss as well
        worse.endpoints[0].setup_slack = Some(1.0);
        assert_eq!(judge(&floors, &[worse], &allow, &empty).misses.len(), 1);
    }

    #[test]
    fn final_replay_accepts_setup_within_scene_and_endpoint_noise() {
        use crate::floors::{Guards, SceneNoise};
        use crate::model::Endpoint;
        let scene = Scene {
            mode: "func".into(),
            corner: "slow".into(),
        };
        let timing = |rows: &[(&str, f64, f64)]| {
            let mut t = SceneTiming::default();
            for (pin, setup, hold) in rows {
                t.endpoints.push(Endpoint {
                    pin: pin.to_string(),
                    setup_slack: Some(*setup),
                    hold_slack: Some(*hold),
                    clock: "c".into(),
                });
            }
            t
        };
        let guards = Guards {
            setup: 10.0,
            hold: 5.0,
        };
        // a no-edit reroute that moved WNS and TNS and each endpoint as given
        let noise = |wns: (f64, f64), tns: (f64, f64), losses: &[(&str, f64)]| Noise {
            setup: 23.0,
            hold: 1.0,
            scenes: vec![SceneNoise {
                scene: "func/slow".into(),
                setup_loss: 23.0,
                hold_loss: 1.0,
                wns_start: wns.0,
                wns_replay: wns.1,
                tns_start: tns.0,
                tns_replay: tns.1,
                moves: losses.iter().map(|(p, l)| (p.to_string(), (-*l, 0.0))).collect(),
                ..Default::default()
            }],
            ..Default::default()
        };

        // positive WNS: the worst endpoint may fall by the scene's WNS fall,
        // and no further than its own loss
        let start = timing(&[("out", 47.626, 30.0), ("r1/D", 60.0, 2.0)]);
        let floors = Floors::new(&[(scene.clone(), start)], 0.0, guards);
        let measured = noise((47.626, 47.1), (0.0, 0.0), &[("out", 0.6), ("far", 23.0)]);
        let allow = setup_allowance(&floors, Some(&measured));
        assert!((allow.scenes[0].unwrap().wns - 0.526).abs() < 1e-9);
        let drift = timing(&[("out", 47.172, 30.0), ("r1/D", 59.0, 2.0)]);
        let verdict = judge_replay(&floors, &[drift], &allow);
        assert!(verdict.passes());
        assert_eq!(verdict.accepted.len(), 1);
        assert_eq!(verdict.accepted[0].pin, "out");

        // past the scene's WNS fall, a miss
        let beyond = timing(&[("out", 47.0, 30.0), ("r1/D", 59.0, 2.0)]);
        assert_eq!(judge_replay(&floors, &[beyond], &allow).misses.len(), 1);

        // within the scene's fall but past the endpoint's own loss, a miss
        let narrow = noise((47.626, 47.1), (0.0, 0.0), &[("out", 0.2)]);
        let allow = setup_allowance(&floors, Some(&narrow));
        let drift = timing(&[("out", 47.172, 30.0), ("r1/D", 59.0, 2.0)]);
        assert_eq!(judge_replay(&floors, &[drift], &allow).misses.len(), 1);

        // a reroute moves slack either way, so a scene whose WNS rose in the
        // no-edit reroute may fall as far, and so may an endpoint that rose
        let rose = noise((47.626, 48.0), (0.0, 0.0), &[("out", -0.4)]);
        let allow = setup_allowance(&floors, Some(&rose));
        assert!((allow.scenes[0].unwrap().wns - 0.374).abs() < 1e-9);
        let drift = timing(&[("out", 47.3, 30.0), ("r1/D", 59.0, 2.0)]);
        assert!(judge_replay(&floors, &[drift], &allow).passes());
        let drift = timing(&[("out", 47.2, 30.0), ("r1/D", 59.0, 2.0)]);
        assert_eq!(judge_replay(&floors, &[drift], &allow).misses.len(), 1);

        // a new hold violation is never accepted
        let allow = setup_allowance(&floors, Some(&measured));
        let hold = timing(&[("out", 47.5, 30.0), ("r1/D", 60.0, -0.2)]);
        let verdict = judge_replay(&floors, &[hold], &allow);
        assert_eq!((verdict.accepted.len(), verdict.misses.len()), (1, 1));
        assert!(verdict.misses[0].hold);

        // negative WNS: TNS may fall by the scene's TNS fall
        let start = timing(&[("a", -2.0, 1.0), ("b", 0.5, 1.0), ("c", 9.0, 1.0)]);
        let floors = Floors::new(&[(scene.clone(), start)], 0.0, guards);
        let measured = noise((-2.0, -2.8), (-2.0, -3.5), &[("a", 0.8), ("b", 1.1)]);
        let allow = setup_allowance(&floors, Some(&measured));
        let a = allow.scenes[0].unwrap();
        assert!((a.wns - 0.8).abs() < 1e-9 && (a.tns - 1.5).abs() < 1e-9);
        let within = timing(&[("a", -2.8, 1.0), ("b", -0.6, 1.0), ("c", 8.5, 1.0)]);
        let verdict = judge_replay(&floors, &[within], &allow);
        assert!(verdict.passes());
        assert_eq!(verdict.accepted.len(), 2);
        let past = timing(&[("a", -2.9, 1.0), ("b", -0.7, 1.0), ("c", 8.5, 1.0)]);
        let verdict = judge_replay(&floors, &[past], &allow);
        assert_eq!((verdict.accepted.len(), verdict.misses.len()), (0, 2));

        // a scene that the measured noise does not name accepts nothing, and
        // before any measurement the guard stands in
        let other = Noise {
            scenes: vec![],
            ..noise((0.0, 0.0), (0.0, 0.0), &[])
        };
        assert_eq!(setup_allowance(&floors, Some(&other)).scenes, vec![None]);
        let before = setup_allowance(&floors, None);
        assert_eq!(before.scenes[0].map(|a| a.wns), Some(10.0));
        assert_eq!(before.endpoint(0, "a"), 10.0);
    }
}
