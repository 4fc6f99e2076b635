// ----------------------------------------------------------------------------
// summary.rs : run summary and reroute noise files
// ----------------------------------------------------------------------------

use std::collections::BTreeMap;
use std::fmt::Write as _;
use std::path::Path;

use serde_json::{json, Map, Value};

use crate::model::{CellKind, Design, Library, Vt};
use crate::timing::Figures;
use crate::{Failure, Result};

pub const SUMMARY_FORMAT: &str = "reclaim-summary";
pub const NOISE_FORMAT: &str = "reclaim-noise";
pub const VERSION: u64 = 1;

// ============================================================================
// Figures
// ============================================================================

// TT leakage in nW by Vt flavor; masters without a flavor go to `other`.
#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct Leakage {
    pub r: f64,
    pub l: f64,
    pub sl: f64,
    pub other: f64,
}

impl Leakage {
    pub fn total(&self) -> f64 {
        self.r + self.l + self.sl + self.other
    }
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct SceneRow {
    pub scene: String,
    pub before: Figures,
    pub after: Figures,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Status {
    // the final replay met every bar floor
    Passed,
    // the last passing list was delivered instead
    FellBack,
}

impl Status {
    pub fn code(self) -> &'static str {
        match self {
            Status::Passed => "passed",
            Status::FellBack => "fell_back",
        }
    }
}

#[derive(Clone, Debug, PartialEq)]
pub struct Summary {
    pub status: Status,
    pub rounds: u32,
    pub guard_setup: f64,
    pub guard_hold: f64,
    pub leakage_before: Leakage,
    pub leakage_after: Leakage,
    pub macro_leakage_before: f64,
    pub macro_leakage_after: f64,
    pub area_before: f64,
    pub area_after: f64,
    pub scenes: Vec<SceneRow>,
    pub edits: BTreeMap<String, usize>,
    pub declines: BTreeMap<String, usize>,
    pub time_own: f64,
    pub time_routing: f64,
    pub time_extraction: f64,
}

// Standard-cell and macro leakage of the live instances at the typical
// corner. Instances whose master has no Liberty cell (fill, taps) count
// nothing.
pub fn leakage(design: &Design, library: &Library) -> (Leakage, f64) {
    let mut split = Leakage::default();
    let mut macros = 0.0;
    for inst in design.live_instances() {
        let Some(master) = library.master(&design.instances[inst].master) else {
            continue;
        };
        let value = master.leakage();
        if master.kind == CellKind::Macro {
            macros += value;
            continue;
        }
        match master.vt {
            Some(Vt::Rvt) => split.r += value,
            Some(Vt::Lvt) => split.l += value,
            Some(Vt::Slvt) => split.sl += value,
            None => split.other += value,
        }
    }
    (split, macros)
}

// Liberty area of the live standard cells, um2.
pub fn cell_area(design: &Design, library: &Library) -> f64 {
    design
        .live_instances()
        .filter_map(|inst| library.master(&design.instances[inst].master))
        .filter(|master| master.kind != CellKind::Macro)
        .map(|master| master.area)
        .sum()
}

// ============================================================================
// JSON
// ============================================================================

fn round(value: f64) -> Value {
    let rounded = (value * 1e4).round() / 1e4;
    json!(if rounded == 0.0 { 0.0 } else { rounded })
}

fn leakage_json(split: &Leakage) -> Value {
    json!({
        "R": round(split.r),
        "L": round(split.l),
        "SL": round(split.sl),
        "other": round(split.other),
        "total": round(split.total()),
    })
}

fn figures_json(figures: &Figures) -> Value {
    json!({
        "setup_wns": round(figures.setup_wns),
        "setup_tns": round(figures.setup_tns),
        "hold_worst": round(figures.hold_worst),
        "hold_violations": figures.hold_violations,
        "slew_violations": figures.slew_violations,
        "cap_violations": figures.cap_violations,
        "fanout_violations": figures.fanout_violations,
        "endpoints": figures.endpoints,
    })
}

pub fn to_json(summary: &Summary) -> Value {
    let before = summary.leakage_before.total();
    let after = summary.leakage_after.total();
    let reduction = if before > 0.0 {
        1.0 - after / before
    } else {
        0.0
    };
    let scenes: Vec<Value> = summary
        .scenes
        .iter()
        .map(|row| {
            json!({
                "scene": row.scene,
                "before": figures_json(&row.before),
                "after": figures_json(&row.after),
            })
        })
        .collect();
    json!({
        "format": SUMMARY_FORMAT,
        "version": VERSION,
        "status": summary.status.code(),
        "rounds": summary.rounds,
        "guards": { "setup": round(summary.guard_setup), "hold": round(summary.guard_hold) },
        "leakage": {
            "before": leakage_json(&summary.leakage_before),
            "after": leakage_json(&summary.leakage_after),
            "reduction": round(reduction),
        },
        "macro_leakage": {
            "before": round(summary.macro_leakage_before),
            "after": round(summary.macro_leakage_after),
        },
        "area": { "before": round(summary.area_before), "after": round(summary.area_after) },
        "scenes": scenes,
        "edits": summary.edits,
        "declines": summary.declines,
        "time": {
            "own": round(summary.time_own),
            "routing": round(summary.time_routing),
            "extraction": round(summary.time_extraction),
        },
    })
}

struct Reader<'a> {
    file: &'a Path,
}

impl<'a> Reader<'a> {
    fn error(&self, key: &str, message: &str) -> Failure {
        Failure::input(format!("{}: {} {}", self.file.display(), key, message))
    }

    fn object<'v>(&self, value: &'v Value, key: &str) -> Result<&'v Map<String, Value>> {
        value
            .get(key)
            .and_then(Value::as_object)
            .ok_or_else(|| self.error(key, "is missing or not an object"))
    }

    fn number(&self, value: &Value, path: &str) -> Result<f64> {
        let mut current = value;
        for part in path.split('.') {
            current = current
                .get(part)
                .ok_or_else(|| self.error(path, "is missing"))?;
        }
        current
            .as_f64()
            .ok_or_else(|| self.error(path, "is not a number"))
    }

    fn count(&self, value: &Value, path: &str) -> Result<usize> {
        let number = self.number(value, path)?;
        if number < 0.0 || number.fract() != 0.0 {
            return Err(self.error(path, "is not a count"));
        }
        Ok(number as usize)
    }

    fn counts(&self, value: &Value, key: &str) -> Result<BTreeMap<String, usize>> {
        let mut counts = BTreeMap::new();
        for (name, _) in self.object(value, key)? {
            counts.insert(
                name.clone(),
                self.count(value, &format!("{}.{}", key, name))?,
            );
        }
        Ok(counts)
    }

    fn leakage(&self, value: &Value, path: &str) -> Result<Leakage> {
        Ok(Leakage {
            r: self.number(value, &format!("{}.R", path))?,
            l: self.number(value, &format!("{}.L", path))?,
            sl: self.number(value, &format!("{}.SL", path))?,
            other: self.number(value, &format!("{}.other", path))?,
        })
    }

    fn figures(&self, value: &Value, path: &str) -> Result<Figures> {
        Ok(Figures {
            setup_wns: self.number(value, &format!("{}.setup_wns", path))?,
            setup_tns: self.number(value, &format!("{}.setup_tns", path))?,
            hold_worst: self.number(value, &format!("{}.hold_worst", path))?,
            hold_violations: self.count(value, &format!("{}.hold_violations", path))?,
            slew_violations: self.count(value, &format!("{}.slew_violations", path))?,
            cap_violations: self.count(value, &format!("{}.cap_violations", path))?,
            fanout_violations: self.count(value, &format!("{}.fanout_violations", path))?,
            endpoints: self.count(value, &format!("{}.endpoints", path))?,
        })
    }
}

fn check_format(reader: &Reader, value: &Value, format: &str) -> Result<()> {
    if value.get("format").and_then(Value::as_str) != Some(format) {
        return Err(reader.error("format", &format!("is not {}", format)));
    }
    if value.get("version").and_then(Value::as_u64) != Some(VERSION) {
        return Err(reader.error("version", &format!("is not {}", VERSION)));
    }
    Ok(())
}

pub fn from_json(value: &Value, file: &Path) -> Result<Summary> {
    let reader = Reader { file };
    check_format(&reader, value, SUMMARY_FORMAT)?;
    let status = match value.get("status").and_then(Value::as_str) {
        Some("passed") => Status::Passed,
        Some("fell_back") => Status::FellBack,
        _ => return Err(reader.error("status", "is neither passed nor fell_back")),
    };
    let mut scenes = Vec::new();
    let list = value
        .get("scenes")
        .and_then(Value::as_array)
        .ok_or_else(|| reader.error("scenes", "is missing or not a list"))?;
    for (index, entry) in list.iter().enumerate() {
        let path = format!("scenes[{}]", index);
        let scene = entry
            .get("scene")
            .and_then(Value::as_str)
            .ok_or_else(|| reader.error(&format!("{}.scene", path), "is missing"))?
            .to_string();
        scenes.push(SceneRow {
            scene,
            before: reader.figures(entry, "before")?,
            after: reader.figures(entry, "after")?,
        });
    }
    Ok(Summary {
        status,
        rounds: reader.count(value, "rounds")? as u32,
        guard_setup: reader.number(value, "guards.setup")?,
        guard_hold: reader.number(value, "guards.hold")?,
        leakage_before: reader.leakage(value, "leakage.before")?,
        leakage_after: reader.leakage(value, "leakage.after")?,
        macro_leakage_before: reader.number(value, "macro_leakage.before")?,
        macro_leakage_after: reader.number(value, "macro_leakage.after")?,
        area_before: reader.number(value, "area.before")?,
        area_after: reader.number(value, "area.after")?,
        scenes,
        edits: reader.counts(value, "edits")?,
        declines: reader.counts(value, "declines")?,
        time_own: reader.number(value, "time.own")?,
        time_routing: reader.number(value, "time.routing")?,
        time_extraction: reader.number(value, "time.extraction")?,
    })
}

// ============================================================================
// Text
// ============================================================================

fn percent(before: f64, after: f64) -> String {
    if before == 0.0 {
        "-".to_string()
    } else {
        format!("{:+.1}%", 100.0 * (after - before) / before)
    }
}

pub fn to_text(summary: &Summary) -> String {
    let mut text = String::new();
    let _ = writeln!(text, "reclaim summary");
    let _ = writeln!(text, "===============");
    let _ = writeln!(text);
    let _ = writeln!(
        text,
        "status {}, {} round(s), guards setup {:.1} ps and hold {:.1} ps",
        summary.status.code(),
        summary.rounds,
        summary.guard_setup,
        summary.guard_hold
    );
    let _ = writeln!(text);

    let _ = writeln!(text, "Standard-cell leakage at the typical corner (nW)");
    let _ = writeln!(
        text,
        "{:<10} {:>14} {:>14} {:>9}",
        "Vt", "before", "after", "change"
    );
    let rows = [
        ("SL", summary.leakage_before.sl, summary.leakage_after.sl),
        ("L", summary.leakage_before.l, summary.leakage_after.l),
        ("R", summary.leakage_before.r, summary.leakage_after.r),
        (
            "other",
            summary.leakage_before.other,
            summary.leakage_after.other,
        ),
        (
            "total",
            summary.leakage_before.total(),
            summary.leakage_after.total(),
        ),
    ];
    for (name, before, after) in rows {
        let _ = writeln!(
            text,
            "{:<10} {:>14.1} {:>14.1} {:>9}",
            name,
            before,
            after,
            percent(before, after)
        );
    }
    let _ = writeln!(
        text,
        "{:<10} {:>14.1} {:>14.1}   (not counted)",
        "macros", summary.macro_leakage_before, summary.macro_leakage_after
    );
    let _ = writeln!(
        text,
        "{:<10} {:>14.2} {:>14.2} {:>9}",
        "area um2",
        summary.area_before,
        summary.area_after,
        percent(summary.area_before, summary.area_after)
    );
    let _ = writeln!(text);

    let _ = writeln!(
        text,
        "Timing per scene, before -> after, slack in ps, violations as counts"
    );
    let _ = writeln!(
        text,
        "{:<12} {:>19} {:>21} {:>19} {:>10} {:>21}",
        "scene",
        "setup WNS",
        "setup TNS",
        "worst hold slack",
        "hold viol.",
        "slew/cap/fanout viol."
    );
    for row in &summary.scenes {
        let pair = |before: f64, after: f64| format!("{:.1} -> {:.1}", before, after);
        let _ = writeln!(
            text,
            "{:<12} {:>19} {:>21} {:>19} {:>10} {:>21}",
            row.scene,
            pair(row.before.setup_wns, row.after.setup_wns),
            pair(row.before.setup_tns, row.after.setup_tns),
            pair(row.before.hold_worst, row.after.hold_worst),
            format!(
                "{} -> {}",
                row.before.hold_violations, row.after.hold_violations
            ),
            format!(
                "{}/{}/{} -> {}/{}/{}",
                row.before.slew_violations,
                row.before.cap_violations,
                row.before.fanout_violations,
                row.after.slew_violations,
                row.after.cap_violations,
                row.after.fanout_violations
            ),
        );
    }
    let _ = writeln!(text);

    let _ = writeln!(text, "Edits kept");
    for (kind, count) in &summary.edits {
        let _ = writeln!(text, "{:<20} {:>8}", kind, count);
    }
    let _ = writeln!(text);
    let _ = writeln!(text, "Declines by reason");
    for (reason, count) in &summary.declines {
        let _ = writeln!(text, "{:<20} {:>8}", reason, count);
    }
    let _ = writeln!(text);
    let _ = writeln!(
        text,
        "Time (s): own work {:.0}, routing {:.0}, extraction {:.0}",
        summary.time_own, summary.time_routing, summary.time_extraction
    );
    text
}

pub fn write(folder: &Path, summary: &Summary) -> Result<()> {
    let json = serde_json::to_string_pretty(&to_json(summary)).expect("summary serializes");
    for (name, text) in [
        ("summary.json", format!("{}\n", json)),
        ("summary.txt", to_text(summary)),
    ] {
        let path = folder.join(name);
        std::fs::write(&path, text)
            .map_err(|error| Failure::input(format!("{}: {}", path.display(), error)))?;
    }
    Ok(())
}

pub fn read(file: &Path) -> Result<Summary> {
    let text = std::fs::read_to_string(file)
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
    let value: Value = serde_json::from_str(&text)
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
    from_json(&value, file)
}

// ============================================================================
// Reroute noise
// ============================================================================

// Largest slack movement at any endpoint between the start and a replay with
// no edits, ps, over every scene, and the nets that the replay rerouted.
#[derive(Clone, Debug, PartialEq)]
pub struct Noise {
    pub setup: f64,
    pub hold: f64,
    pub nets: usize,
    pub net_names: Vec<String>,
    pub scenes: BTreeMap<String, (f64, f64)>,
}

pub fn noise_to_json(noise: &Noise) -> Value {
    let scenes: Map<String, Value> = noise
        .scenes
        .iter()
        .map(|(scene, (setup, hold))| {
            (
                scene.clone(),
                json!({ "setup": round(*setup), "hold": round(*hold) }),
            )
        })
        .collect();
    json!({
        "format": NOISE_FORMAT,
        "version": VERSION,
        "setup": round(noise.setup),
        "hold": round(noise.hold),
        "nets": noise.net_names,
        "net_count": noise.nets,
        "scenes": scenes,
    })
}

pub fn write_noise(file: &Path, noise: &Noise) -> Result<()> {
    let json = serde_json::to_string_pretty(&noise_to_json(noise)).expect("noise serializes");
    std::fs::write(file, format!("{}\n", json))
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))
}

pub fn read_noise(file: &Path) -> Result<Noise> {
    let text = std::fs::read_to_string(file)
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
    let value: Value = serde_json::from_str(&text)
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
    let reader = Reader { file };
    check_format(&reader, &value, NOISE_FORMAT)?;
    let mut scenes = BTreeMap::new();
    for (scene, _) in reader.object(&value, "scenes")? {
        let entry = &value["scenes"];
        let setup = reader.number(entry, &format!("{}.setup", scene))?;
        let hold = reader.number(entry, &format!("{}.hold", scene))?;
        scenes.insert(scene.clone(), (setup, hold));
    }

    // nets is the list of rerouted nets; a bare count is taken as written by
    // earlier releases of the file
    let (nets, net_names) = match value.get("nets") {
        Some(Value::Array(items)) => {
            let mut names = Vec::new();
            for item in items {
                let name = item
                    .as_str()
                    .ok_or_else(|| reader.error("nets", "is not a list of net names"))?;
                names.push(name.to_string());
            }
            let count = match value.get("net_count") {
                Some(_) => reader.count(&value, "net_count")?,
                None => names.len(),
            };
            (count, names)
        }
        Some(_) => (reader.count(&value, "nets")?, Vec::new()),
        None => return Err(reader.error("nets", "is missing")),
    };
    let noise = Noise {
        setup: reader.number(&value, "setup")?,
        hold: reader.number(&value, "hold")?,
        nets,
        net_names,
        scenes,
    };
    if noise.setup < 0.0 || noise.hold < 0.0 {
        return Err(reader.error("setup", "and hold must not be negative"));
    }
    Ok(noise)
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    fn sample() -> Summary {
        let figures = |wns: f64| Figures {
            setup_wns: wns,
            setup_tns: wns * 3.0,
            hold_worst: -0.5,
            hold_violations: 1,
            slew_violations: 0,
            cap_violations: 2,
            fanout_violations: 0,
            endpoints: 1200,
        };
        let mut edits = BTreeMap::new();
        edits.insert("swap".to_string(), 812);
        edits.insert("remove_buffer".to_string(), 40);
        let mut declines = BTreeMap::new();
        declines.insert("setup_floor".to_string(), 311);
        Summary {
            status: Status::Passed,
            rounds: 2,
            guard_setup: 10.0,
            guard_hold: 5.0,
            leakage_before: Leakage {
                r: 100.0,
                l: 2000.0,
                sl: 30000.0,
                other: 0.0,
            },
            leakage_after: Leakage {
                r: 900.0,
                l: 9000.0,
                sl: 15000.0,
                other: 0.0,
            },
            macro_leakage_before: 1_546_800.0,
            macro_leakage_after: 1_546_800.0,
            area_before: 5200.25,
            area_after: 5100.5,
            scenes: vec![SceneRow {
                scene: "func/slow".to_string(),
                before: figures(-2.0),
                after: figures(-1.0),
            }],
            edits,
            declines,
            time_own: 300.0,
            time_routing: 900.0,
            time_extraction: 120.0,
        }
    }

    #[test]
    fn json_round_trip() {
        let summary = sample();
        let folder = std::env::temp_dir().join(format!("reclaim-summary-{}", std::process::id()));
        std::fs::create_dir_all(&folder).unwrap();
        write(&folder, &summary).unwrap();
        let back = read(&folder.join("summary.json")).unwrap();
        assert_eq!(back, summary);
        let value = to_json(&summary);
        assert!((value["leakage"]["reduction"].as_f64().unwrap() - 0.2243).abs() < 1e-4);
        let text = std::fs::read_to_string(folder.join("summary.txt")).unwrap();
        assert!(text.contains("total"), "{}", text);
        assert!(text.contains("func/slow"), "{}", text);
        let _ = std::fs::remove_dir_all(&folder);
    }

    // A scene with slack to spare keeps its least setup slack as WNS.
    #[test]
    fn positive_wns_is_stored_and_printed() {
        let mut summary = sample();
        summary.scenes[0].before.setup_wns = 62.464;
        summary.scenes[0].before.setup_tns = 0.0;
        summary.scenes[0].after.setup_wns = 55.0;
        summary.scenes[0].after.setup_tns = 0.0;
        let value = to_json(&summary);
        assert_eq!(value["scenes"][0]["before"]["setup_wns"], 62.464);
        assert_eq!(value["scenes"][0]["after"]["setup_wns"], 55.0);
        let back = from_json(&value, Path::new("summary.json")).unwrap();
        assert_eq!(back.scenes[0].before.setup_wns, 62.464);

        crate::report::tests::assert_columns(
            &to_text(&summary),
            "func/slow",
            &[
                ("setup WNS", "62.5 -> 55.0"),
                ("setup TNS", "0.0 -> 0.0"),
                ("worst hold slack", "-0.5 -> -0.5"),
                ("hold viol.", "1 -> 1"),
                ("slew/cap/fanout viol.", "0/2/0 -> 0/2/0"),
            ],
        );
    }

    #[test]
    fn noise_round_trip() {
        let mut scenes = BTreeMap::new();
        scenes.insert("func/slow".to_string(), (6.5, 1.0));
        let noise = Noise {
            setup: 6.5,
            hold: 1.0,
            nets: 3,
            net_names: vec![
                "n1".to_string(),
                "n3".to_string(),
                "u_a\\/n\\[0\\]".to_string(),
            ],
            scenes,
        };
        let file = std::env::temp_dir().join(format!("reclaim-noise-{}.json", std::process::id()));
        write_noise(&file, &noise).unwrap();
        assert_eq!(read_noise(&file).unwrap(), noise);
        let written: Value =
            serde_json::from_str(&std::fs::read_to_string(&file).unwrap()).unwrap();
        assert_eq!(written["nets"].as_array().map(Vec::len), Some(3));
        assert_eq!(written["net_count"], 3);
        std::fs::write(
            &file,
            "{\"format\": \"reclaim-noise\", \"version\": 1, \"setup\": 1}",
        )
        .unwrap();
        let error = read_noise(&file).unwrap_err();
        assert!(
            error.message.contains("scenes is missing"),
            "{}",
            error.message
        );
        let _ = std::fs::remove_file(&file);
    }
}
