// ----------------------------------------------------------------------------
// common/mod.rs : shared helpers of the specification tests
// ----------------------------------------------------------------------------

#![allow(dead_code)]

use std::collections::HashMap;
use std::io::Read;
use std::path::{Path, PathBuf};
use std::process::Command;

use reclaim::changes::{self, ChangeList};
use reclaim::design;
use reclaim::liberty::{self, Options, Source};
use reclaim::model::{
    Corner, Design, Endpoint, Library, PinTiming, Scene, SceneTiming, Table,
};

// ============================================================================
// Paths
// ============================================================================

pub fn root() -> PathBuf {
    Path::new(env!("CARGO_MANIFEST_DIR"))
        .join("..")
        .canonicalize()
        .expect("repository root")
}

pub fn cases() -> PathBuf {
    root().join("tests/cases/spec")
}

pub fn case(relative: &str) -> PathBuf {
    let path = cases().join(relative);
    assert!(path.exists(), "test input {} is missing", path.display());
    path
}

// A fresh, empty folder for one test.
pub fn scratch(name: &str) -> PathBuf {
    let folder = Path::new(env!("CARGO_TARGET_TMPDIR"))
        .join("spec")
        .join(format!("{}-{}", name, std::process::id()));
    if folder.exists() {
        std::fs::remove_dir_all(&folder).expect("old scratch folder removed");
    }
    std::fs::create_dir_all(&folder).expect("scratch folder");
    folder
}

pub fn write(path: &Path, text: &str) {
    if let Some(parent) = path.parent() {
        std::fs::create_dir_all(parent).expect("parent folder");
    }
    std::fs::write(path, text).expect("file written");
}

pub fn read(path: &Path) -> String {
    std::fs::read_to_string(path).unwrap_or_else(|error| panic!("{}: {}", path.display(), error))
}

// ============================================================================
// Running the binary
// ============================================================================

pub struct Exit {
    pub code: i32,
    pub stdout: String,
    pub stderr: String,
}

impl Exit {
    pub fn text(&self) -> String {
        format!("exit {}\nstdout:\n{}\nstderr:\n{}", self.code, self.stdout, self.stderr)
    }
}

pub fn reclaim(args: &[&str], env: &[(&str, &str)], unset: &[&str]) -> Exit {
    let mut command = Command::new(env!("CARGO_BIN_EXE_reclaim"));
    command.args(args);
    command.env_remove("RECLAIM_SCRIPTS");
    for name in unset {
        command.env_remove(name);
    }
    for (name, value) in env {
        command.env(name, value);
    }
    let output = command.output().expect("reclaim starts");
    Exit {
        code: output.status.code().unwrap_or(-1),
        stdout: String::from_utf8_lossy(&output.stdout).to_string(),
        stderr: String::from_utf8_lossy(&output.stderr).to_string(),
    }
}

// True when a message names line `number` of a file, as "line N" or ":N".
pub fn names_line(message: &str, number: usize) -> bool {
    let digits = number.to_string();
    let lower = message.to_lowercase();
    let mut from = 0;
    while let Some(found) = lower[from..].find(&digits) {
        let at = from + found;
        let after = lower[at + digits.len()..].chars().next().unwrap_or(' ');
        let before = lower[..at].chars().next_back().unwrap_or(' ');
        let whole = !after.is_ascii_digit() && after != '.' && !before.is_ascii_digit();
        if whole && (before == ':' || lower[..at].trim_end().ends_with("line")) {
            return true;
        }
        from = at + digits.len();
    }
    false
}

// 1-based line of the first line holding `needle`.
pub fn line_of(text: &str, needle: &str) -> usize {
    text.lines()
        .position(|line| line.contains(needle))
        .map(|index| index + 1)
        .unwrap_or_else(|| panic!("no line holds '{}'", needle))
}

pub fn insert_after(text: &str, anchor: &str, added: &str) -> String {
    let mut out = String::new();
    let mut done = false;
    for line in text.lines() {
        out.push_str(line);
        out.push('\n');
        if !done && line.trim() == anchor {
            out.push_str(added);
            out.push('\n');
            done = true;
        }
    }
    assert!(done, "no line '{}'", anchor);
    out
}

pub fn remove_line(text: &str, needle: &str) -> String {
    let before = text.lines().count();
    let out: String = text
        .lines()
        .filter(|line| !line.contains(needle))
        .map(|line| format!("{}\n", line))
        .collect();
    assert_eq!(out.lines().count() + 1, before, "exactly one line holds '{}'", needle);
    out
}

// ============================================================================
// Settings of the small block, served by the stand-in worker
// ============================================================================

pub fn small_settings(output: &Path) -> String {
    let cases = cases();
    let c = cases.display();
    format!(
        r#"# ----------------------------------------------------------------------------
# settings.toml : small block with the stand-in worker
# ----------------------------------------------------------------------------

[design]
odb     = "{c}/small/start.odb"
netlist = "{c}/small/small.v"

[corner.slow]
liberty = ["{c}/lib/spec_ss.lib"]
spef    = "{c}/small/slow.spef"

[corner.fast]
liberty = ["{c}/lib/spec_ff.lib"]
spef    = "{c}/small/fast.spef"

[corner.typical]
liberty = ["{c}/lib/spec_tt.lib"]

[macro]
liberty = ["{c}/lib/spec_ram.lib"]

[[mode]]
name = "func"
sdc  = "{c}/sdc/small_func.sdc"

[[mode]]
name = "test"
sdc  = "{c}/sdc/small_test.sdc"

[library]
fill = ["FILLER*"]
tap  = ["TAPCELL*"]

[extract]
rules = "{c}/small/rcx.rules"

[run]
output   = "{output}"
openroad = "{c}/worker/openroad"
timeout  = 60
"#,
        output = output.display()
    )
}

// Settings file and output folder of one test, under its scratch folder.
pub struct Small {
    pub folder: PathBuf,
    pub settings: PathBuf,
    pub output: PathBuf,
}

impl Small {
    pub fn new(name: &str) -> Small {
        let folder = scratch(name);
        let output = folder.join("out");
        let settings = folder.join("settings.toml");
        write(&settings, &small_settings(&output));
        Small {
            folder,
            settings,
            output,
        }
    }

    pub fn text(&self) -> String {
        read(&self.settings)
    }

    pub fn set(&self, text: &str) {
        write(&self.settings, text);
    }

    pub fn edit(&self, change: impl Fn(&str) -> String) {
        let text = change(&self.text());
        self.set(&text);
    }

    pub fn arg(&self) -> String {
        self.settings.to_string_lossy().to_string()
    }

    pub fn check(&self) -> Exit {
        reclaim(&["check", &self.arg()], &[], &[])
    }

    pub fn run(&self) -> Exit {
        reclaim(&["run", &self.arg()], &[], &[])
    }
}

// ============================================================================
// Library and design of the API tests
// ============================================================================

pub fn spec_library() -> Library {
    let source = |file: &str, corner: Option<Corner>| Source {
        path: case(&format!("lib/{}", file)),
        corner,
        from_pattern: false,
    };
    let sources = vec![
        source("spec_ss.lib", Some(Corner::Slow)),
        source("spec_ff.lib", Some(Corner::Fast)),
        source("spec_tt.lib", Some(Corner::Typical)),
        source("spec_ram.lib", None),
    ];
    let (library, _) = liberty::load(&sources, &Options::default())
        .unwrap_or_else(|failure| panic!("spec Liberty does not load: {}", failure.message));
    library
}

pub fn dump(block: &str) -> Design {
    design::read_dump(&case(&format!("{}/dump", block)))
        .unwrap_or_else(|failure| panic!("{} dump does not read: {}", block, failure.message))
}

pub fn scenes() -> Vec<Scene> {
    let mut all = Vec::new();
    for mode in ["func", "test"] {
        for corner in ["slow", "fast"] {
            all.push(Scene {
                mode: mode.to_string(),
                corner: corner.to_string(),
            });
        }
    }
    all
}

pub fn pin(setup: Option<f64>, hold: Option<f64>, slew: f64, cap: Option<f64>) -> PinTiming {
    PinTiming {
        setup_slack: setup,
        hold_slack: hold,
        arrival_max: Some(100.0),
        arrival_min: Some(80.0),
        slew: Some(slew),
        cap,
        max_slew: Some(320.0),
        max_cap: cap.map(|_| 46.08),
        fanout: cap.map(|_| 1),
        max_fanout: None,
    }
}

pub fn endpoint(name: &str, setup: Option<f64>, hold: Option<f64>) -> Endpoint {
    Endpoint {
        pin: name.to_string(),
        setup_slack: setup,
        hold_slack: hold,
        clock: "clk".to_string(),
    }
}

// Timing of a design in which every pin on the way to an endpoint carries
// that endpoint's slack; pins are named as in the dump.
pub fn timing_of(
    design: &Design,
    paths: &[(&[&str], &str, f64, f64)],
    slew: f64,
    load: f64,
) -> SceneTiming {
    let mut timing = SceneTiming::default();
    for index in 0..design.pins.len() {
        let name = design.pin_name(index);
        let output = design.is_driver(index) && design.pins[index].inst.is_some();
        timing.pins.insert(
            name,
            pin(Some(200.0), Some(50.0), slew, if output { Some(load) } else { None }),
        );
    }
    for (pins, end, setup, hold) in paths {
        for name in pins.iter() {
            let entry = timing
                .pins
                .get_mut(*name)
                .unwrap_or_else(|| panic!("no pin {}", name));
            entry.setup_slack = Some(entry.setup_slack.unwrap().min(*setup));
            entry.hold_slack = Some(entry.hold_slack.unwrap().min(*hold));
        }
        timing.endpoints.push(endpoint(end, Some(*setup), Some(*hold)));
    }
    timing
}

// ============================================================================
// Change lists
// ============================================================================

pub const START: &str = "5d1c0e3b2a4f69788796a5b4c3d2e1f00f1e2d3c4b5a69788796a5b4c3d2e1f0";
pub const SETTINGS: &str = "0a1b2c3d4e5f60718293a4b5c6d7e8f90a1b2c3d4e5f60718293a4b5c6d7e8f9";

pub fn change_list(file: &str) -> ChangeList {
    let path = case(&format!("changes/{}", file));
    changes::read(&path)
        .unwrap_or_else(|failure| panic!("{} does not read: {}", path.display(), failure.message))
}

pub fn header() -> String {
    format!(
        "reclaim-changes\t1\nstart\t{}\nsettings\t{}\ndbu\t1000\n",
        START, SETTINGS
    )
}

pub fn parse_text(text: &str) -> reclaim::Result<ChangeList> {
    changes::parse(text, Path::new("test.changes"))
}

// ============================================================================
// ASAP7 kit
// ============================================================================

pub fn asap7_nldm() -> PathBuf {
    let home = std::env::var("FLOW_HOME")
        .expect("FLOW_HOME must name OpenROAD-flow-scripts for the ASAP7 Liberty files");
    let folder = Path::new(&home).join("platforms/asap7/lib/NLDM");
    assert!(folder.is_dir(), "{} is missing", folder.display());
    folder
}

// The one file of the kit whose name matches group, flavor and corner.
pub fn asap7_file(group: &str, flavor: &str, corner: &str) -> PathBuf {
    let prefix = format!("asap7sc7p5t_{}_{}_{}_nldm_2", group, flavor, corner);
    let mut found: Vec<PathBuf> = std::fs::read_dir(asap7_nldm())
        .expect("NLDM folder")
        .filter_map(|entry| entry.ok().map(|entry| entry.path()))
        .filter(|path| {
            path.file_name()
                .map(|name| name.to_string_lossy().starts_with(&prefix))
                .unwrap_or(false)
        })
        .collect();
    found.sort();
    assert!(!found.is_empty(), "no ASAP7 file {}*", prefix);
    found.remove(0)
}

pub fn read_liberty_text(path: &Path) -> String {
    let mut bytes = Vec::new();
    std::fs::File::open(path)
        .and_then(|mut file| file.read_to_end(&mut bytes))
        .unwrap_or_else(|error| panic!("{}: {}", path.display(), error));
    if path.extension().map(|ext| ext == "gz").unwrap_or(false) {
        let mut text = String::new();
        flate2::read::GzDecoder::new(&bytes[..])
            .read_to_string(&mut text)
            .unwrap_or_else(|error| panic!("{}: {}", path.display(), error));
        text
    } else {
        String::from_utf8(bytes).expect("Liberty text")
    }
}

// One cell group of a Liberty text, braces balanced.
pub fn cell_block<'t>(text: &'t str, cell: &str) -> &'t str {
    let key = format!("cell ({})", cell);
    let start = text
        .find(&key)
        .unwrap_or_else(|| panic!("no cell {}", cell));
    group_at(text, start)
}

fn group_at(text: &str, start: usize) -> &str {
    let open = start + text[start..].find('{').expect("group opens");
    let mut depth = 0;
    for (offset, ch) in text[open..].char_indices() {
        match ch {
            '{' => depth += 1,
            '}' => {
                depth -= 1;
                if depth == 0 {
                    return &text[start..open + offset + 1];
                }
            }
            _ => {}
        }
    }
    panic!("unbalanced group");
}

fn numbers(list: &str) -> Vec<f64> {
    list.replace('\\', " ")
        .split(|ch: char| ch == ',' || ch == '"' || ch.is_whitespace())
        .filter(|field| !field.is_empty())
        .map(|field| field.parse().expect("number"))
        .collect()
}

fn quoted_after<'t>(text: &'t str, key: &str) -> &'t str {
    let start = text.find(key).unwrap_or_else(|| panic!("no {}", key)) + key.len();
    let open = start + text[start..].find('(').unwrap();
    let close = open + text[open..].find(");").unwrap();
    &text[open + 1..close]
}

// State-independent leakage of an ASAP7 cell in nW: the leakage_power group
// without a when condition on the power pin.
pub fn asap7_leakage(text: &str, cell: &str) -> f64 {
    let block = cell_block(text, cell);
    let mut total = 0.0;
    let mut rest = block;
    while let Some(at) = rest.find("leakage_power ()") {
        let group = group_at(rest, at);
        if !group.contains("when") {
            let value = group
                .split("value :")
                .nth(1)
                .and_then(|tail| tail.split(';').next())
                .map(|number| number.trim().parse::<f64>().expect("leakage value"))
                .expect("leakage value");
            total += value;
        }
        rest = &rest[at + group.len()..];
    }
    total / 1000.0
}

pub fn asap7_input_cap(text: &str, cell: &str, pin: &str) -> f64 {
    let block = cell_block(text, cell);
    let start = block.find(&format!("pin ({})", pin)).expect("pin");
    let group = group_at(block, start);
    group
        .split("capacitance :")
        .nth(1)
        .and_then(|tail| tail.split(';').next())
        .map(|number| number.trim().parse().expect("capacitance"))
        .expect("capacitance")
}

// The cell_rise or cell_fall table of an output pin's arc.
pub fn asap7_table(text: &str, cell: &str, output: &str, which: &str) -> Table {
    let block = cell_block(text, cell);
    let start = block.find(&format!("pin ({})", output)).expect("output pin");
    let group = group_at(block, start);
    let at = group.find(&format!("{} (", which)).expect("delay table");
    let table = group_at(group, at);
    Table {
        index1: numbers(quoted_after(table, "index_1")),
        index2: numbers(quoted_after(table, "index_2")),
        values: numbers(quoted_after(table, "values")),
    }
}

// Bilinear interpolation, extrapolating along the end segments.
pub fn interpolate(table: &Table, slew: f64, load: f64) -> f64 {
    let segment = |axis: &[f64], x: f64| {
        let mut k = 0;
        while k + 2 < axis.len() && x > axis[k + 1] {
            k += 1;
        }
        let t = (x - axis[k]) / (axis[k + 1] - axis[k]);
        (k, t)
    };
    let columns = table.index2.len();
    let (i, ti) = segment(&table.index1, slew);
    let (j, tj) = segment(&table.index2, load);
    let value = |a: usize, b: usize| table.values[a * columns + b];
    value(i, j) * (1.0 - ti) * (1.0 - tj)
        + value(i + 1, j) * ti * (1.0 - tj)
        + value(i, j + 1) * (1.0 - ti) * tj
        + value(i + 1, j + 1) * ti * tj
}

// ============================================================================
// Routed gcd fixture
// ============================================================================

pub const GCD_TARGET: &str = "make -C tests/cases/spec openroad-tests";

pub fn gcd_fixture() -> PathBuf {
    let folder = match std::env::var("RECLAIM_SPEC_GCD") {
        Ok(folder) if !folder.is_empty() => PathBuf::from(folder),
        _ => root().join("build/spec/gcd"),
    };
    for needed in [
        "results/asap7/gcd/base/6_final.odb",
        "results/asap7/gcd/base/6_final.v",
        "slow.spef",
        "fast.spef",
        "slow.libs",
        "fast.libs",
        "func.sdc",
        "rerouted.odb",
        "dont_touch.odb",
        "late_only.sdc",
    ] {
        assert!(
            folder.join(needed).exists(),
            "the routed gcd fixture lacks {}; build it with {}",
            folder.join(needed).display(),
            GCD_TARGET
        );
    }
    folder
}

pub fn openroad_on_path() -> PathBuf {
    let path = std::env::var("PATH").unwrap_or_default();
    for folder in path.split(':') {
        let candidate = Path::new(folder).join("openroad");
        if candidate.is_file() {
            return candidate;
        }
    }
    panic!("openroad is not on the PATH");
}

pub fn lines_of(path: &Path) -> Vec<String> {
    read(path)
        .lines()
        .map(str::trim)
        .filter(|line| !line.is_empty())
        .map(str::to_string)
        .collect()
}

pub fn toml_list(paths: &[String]) -> String {
    let quoted: Vec<String> = paths.iter().map(|path| format!("\"{}\"", path)).collect();
    format!("[{}]", quoted.join(", "))
}

// Settings of the gcd fixture; `odb` and `sdc` replace the start database
// and both modes' constraints where given.
pub fn gcd_settings(folder: &Path, odb: Option<&Path>, sdc: Option<&Path>, output: &Path) -> String {
    let fixture = gcd_fixture();
    let base = fixture.join("results/asap7/gcd/base");
    let odb = odb.map(Path::to_path_buf).unwrap_or(base.join("6_final.odb"));
    let sdc = sdc.map(Path::to_path_buf).unwrap_or(fixture.join("func.sdc"));
    let fill: Vec<String> = read(&fixture.join("fill.cells"))
        .split_whitespace()
        .map(str::to_string)
        .collect();
    let text = format!(
        r#"[design]
odb     = "{odb}"
netlist = "{netlist}"

[corner.slow]
liberty = {slow}
spef    = "{fixture}/slow.spef"

[corner.fast]
liberty = {fast}
spef    = "{fixture}/fast.spef"

[corner.typical]
liberty = ["${{FLOW_HOME}}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*"]

[[mode]]
name = "func"
sdc  = "{sdc}"

[[mode]]
name = "test"
sdc  = "{sdc}"

[library]
fill = {fill}
tap  = ["TAPCELL*"]

[extract]
rules = "${{FLOW_HOME}}/platforms/asap7/rcx_patterns.rules"

[route]
threads = 3

[run]
output   = "{output}"
openroad = "{openroad}"
timeout  = 1800
"#,
        odb = odb.display(),
        netlist = base.join("6_final.v").display(),
        slow = toml_list(&lines_of(&fixture.join("slow.libs"))),
        fast = toml_list(&lines_of(&fixture.join("fast.libs"))),
        fixture = fixture.display(),
        sdc = sdc.display(),
        fill = toml_list(&fill),
        output = output.display(),
        openroad = openroad_on_path().display(),
    );
    let path = folder.join("settings.toml");
    write(&path, &text);
    text
}

// SHA-256 of the canonical dump that the project's own Tcl writes.
pub fn gcd_fingerprint(odb: &Path, folder: &Path) -> String {
    let dump = folder.join("start.canonical");
    let status = Command::new(openroad_on_path())
        .args(["-no_splash", "-exit"])
        .arg(root().join("tcl/canonical.tcl"))
        .env("RECLAIM_ODB", odb)
        .env("RECLAIM_OUT", &dump)
        .output()
        .expect("openroad starts");
    assert!(
        status.status.success() && dump.is_file(),
        "canonical dump failed: {}",
        String::from_utf8_lossy(&status.stderr)
    );
    changes::sha256_file(&dump).expect("dump hashed")
}

// First instance of the netlist whose master ends in `suffix`, with its master.
pub fn netlist_instance(netlist: &Path, prefix: &str, suffix: &str) -> (String, String) {
    for line in read(netlist).lines() {
        let words: Vec<&str> = line.split_whitespace().collect();
        if words.len() >= 2 && words[0].starts_with(prefix) && words[0].ends_with(suffix) {
            return (words[1].to_string(), words[0].to_string());
        }
    }
    panic!("no {}*{} instance in {}", prefix, suffix, netlist.display());
}

pub fn counts<T: std::hash::Hash + Eq + Clone>(items: &[T]) -> HashMap<T, usize> {
    let mut out = HashMap::new();
    for item in items {
        *out.entry(item.clone()).or_insert(0) += 1;
    }
    out
}

// ============================================================================
// Several cases in one test
// ============================================================================

// Collects every failing case of a table-driven test before it fails.
#[derive(Default)]
pub struct Problems {
    found: Vec<String>,
}

impl Problems {
    pub fn check(&mut self, ok: bool, message: impl FnOnce() -> String) {
        if !ok {
            self.found.push(message());
        }
    }

    pub fn finish(self) {
        assert!(
            self.found.is_empty(),
            "{} case(s) failed:\n{}",
            self.found.len(),
            self.found.join("\n----\n")
        );
    }
}

// ============================================================================
// Bench block on the scripted stand-in sessions
// ============================================================================

// The bench block and its stand-in OpenROAD, which times each scene from
// fixed dumps shifted by the rules of a case, and answers ECO sessions with
// the DRC markers those rules name.
pub fn bench_block() -> PathBuf {
    case("spec_fallback/block")
}

// Settings of a bench block run by the stand-in sessions; `extra` holds
// further settings tables, such as [guard].
pub fn settings_text(block: &Path, netlist: &str, macros: bool, output: &Path, rounds: u32, extra: &str) -> String {
    let lib = cases().join("lib");
    let macro_table = if macros {
        format!("[macro]\nliberty = [\"{}/spec_ram.lib\"]\n\n", lib.display())
    } else {
        String::new()
    };
    format!(
        r#"[design]
odb     = "{block}/start.odb"
netlist = "{block}/{netlist}"

[corner.slow]
liberty = ["{lib}/spec_ss.lib"]
spef    = "{block}/slow.spef"

[corner.fast]
liberty = ["{lib}/spec_ff.lib"]
spef    = "{block}/fast.spef"

[corner.typical]
liberty = ["{lib}/spec_tt.lib"]

{macro_table}[[mode]]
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
rounds   = {rounds}
{extra}
"#,
        block = block.display(),
        netlist = netlist,
        lib = lib.display(),
        macro_table = macro_table,
        output = output.display(),
        openroad = bench_standin().display(),
        rounds = rounds,
        extra = extra,
    )
}

pub fn bench_standin() -> PathBuf {
    case("spec_fallback/standin/openroad")
}

pub struct Bench {
    pub folder: PathBuf,
    pub settings: PathBuf,
    pub output: PathBuf,
    pub case: PathBuf,
    pub log: PathBuf,
}

impl Bench {
    // `extra` holds further settings tables, such as [guard].
    pub fn new(name: &str, case_folder: &str, rounds: u32, extra: &str) -> Bench {
        let folder = scratch(name);
        let output = folder.join("out");
        let settings = folder.join("settings.toml");
        let block = bench_block();
        let text = settings_text(&block, "bench.v", true, &output, rounds, extra);
        write(&settings, &text);
        Bench {
            log: folder.join("sessions.log"),
            folder,
            settings,
            output,
            case: case(case_folder),
        }
    }

    pub fn run(&self) -> Exit {
        let block = bench_block();
        reclaim(
            &["run", &self.settings.to_string_lossy()],
            &[
                ("STANDIN_DESIGN", &block.to_string_lossy()),
                ("STANDIN_CASE", &self.case.to_string_lossy()),
                ("STANDIN_LOG", &self.log.to_string_lossy()),
            ],
            &[],
        )
    }

    pub fn file(&self, relative: &str) -> String {
        read(&self.output.join(relative))
    }

    pub fn summary(&self) -> serde_json::Value {
        serde_json::from_str(&self.file("summary.json")).expect("summary.json is JSON")
    }

    // Edit lines of a change list, tab-separated fields each
    pub fn edits(&self, relative: &str) -> Vec<Vec<String>> {
        edit_rows(&self.file(relative))
    }

    // declined.tsv rows as object, option, reason, scene, detail
    pub fn declined(&self) -> Vec<Vec<String>> {
        self.file("declined.tsv")
            .lines()
            .skip(1)
            .map(|line| line.split('\t').map(str::to_string).collect())
            .collect()
    }

    // ECO sessions in the order they ran: session name and mode
    pub fn sessions(&self) -> Vec<(String, String)> {
        read(&self.log)
            .lines()
            .filter_map(|line| {
                let words: Vec<&str> = line.split_whitespace().collect();
                (words.first() == Some(&"eco")).then(|| (words[1].to_string(), words[2].to_string()))
            })
            .collect()
    }
}

pub fn edit_rows(text: &str) -> Vec<Vec<String>> {
    text.lines()
        .map(|line| line.split('\t').map(str::to_string).collect::<Vec<String>>())
        .filter(|fields| {
            matches!(
                fields[0].as_str(),
                "swap" | "resize" | "remove_buffer" | "insert_buffer" | "reroute"
            )
        })
        .collect()
}
