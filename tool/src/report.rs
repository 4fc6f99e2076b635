// ----------------------------------------------------------------------------
// report.rs : start report and run summary printing
// ----------------------------------------------------------------------------

use std::fs;
use std::fmt::Write as _;
use std::path::Path;

use crate::flow_api::Start;
use crate::model::{CellKind, Design, Library, Vt};
use crate::summary::{self, cell_area, leakage};
use crate::timing::{figures, Figures};
use crate::{Failure, Result};

// ============================================================================
// Leakage by role
// ============================================================================

#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct RoleLeakage {
    pub clock: f64,
    pub registers: f64,
    pub port_buffers: f64,
    pub other: f64,
}

// A first split of the start's standard-cell leakage, nW. Clock cells are
// those with a clock-marked pin other than a register's clock input; port
// buffers are buffers with a port on either net. Hold cells are not told
// apart here, since that takes the timing of both corners.
pub fn role_leakage(design: &Design, library: &Library) -> RoleLeakage {
    let mut split = RoleLeakage::default();
    for inst in design.live_instances() {
        let Some(master) = library.master(&design.instances[inst].master) else {
            continue;
        };
        if master.kind == CellKind::Macro {
            continue;
        }
        let value = master.leakage();
        let pins = &design.inst_pins[inst];
        let sequential = matches!(master.kind, CellKind::Register | CellKind::Latch);
        let clocked = pins.iter().any(|&pin| design.pins[pin].clock);
        let on_port = pins
            .iter()
            .filter_map(|&pin| design.net_of(pin))
            .any(|net| design.nets[net].has_port);
        if sequential {
            split.registers += value;
        } else if clocked {
            split.clock += value;
        } else if master.kind == CellKind::Buffer && on_port {
            split.port_buffers += value;
        } else {
            split.other += value;
        }
    }
    split
}

// ============================================================================
// Start report
// ============================================================================

fn timing_table(rows: &[(String, Figures)]) -> String {
    let mut text = String::new();
    let _ = writeln!(
        text,
        "Start timing, slack in ps, violations as endpoint and pin counts"
    );
    let _ = writeln!(
        text,
        "{:<12}  {:>9}  {:>11}  {:>16}  {:>10}  {:>10}  {:>9}  {:>12}  {:>10}",
        "scene",
        "setup WNS",
        "setup TNS",
        "worst hold slack",
        "hold viol.",
        "slew viol.",
        "cap viol.",
        "fanout viol.",
        "endpoints"
    );
    for (scene, figures) in rows {
        let _ = writeln!(
            text,
            "{:<12}  {:>9.2}  {:>11.2}  {:>16.2}  {:>10}  {:>10}  {:>9}  {:>12}  {:>10}",
            scene,
            figures.setup_wns,
            figures.setup_tns,
            figures.hold_worst,
            figures.hold_violations,
            figures.slew_violations,
            figures.cap_violations,
            figures.fanout_violations,
            figures.endpoints
        );
    }
    text
}

fn share(part: f64, whole: f64) -> String {
    if whole > 0.0 {
        format!("{:.1}%", 100.0 * part / whole)
    } else {
        "-".to_string()
    }
}

pub fn start_text(start: &Start) -> String {
    let mut text = String::new();
    let design = &start.design;
    let library = &start.library;
    let report = &start.library_report;
    let _ = writeln!(
        text,
        "Liberty: {} files, {:.0} MB, {} masters in {:.2} s",
        report.files,
        report.bytes as f64 / 1e6,
        library.masters.len(),
        report.seconds
    );
    if !report.skipped.is_empty() {
        let names: Vec<String> = report
            .skipped
            .iter()
            .map(|path| {
                path.file_name()
                    .unwrap_or_default()
                    .to_string_lossy()
                    .to_string()
            })
            .collect();
        let _ = writeln!(
            text,
            "  {} pattern matches skipped, since none of their masters has a Vt suffix: {}",
            names.len(),
            names.join(" ")
        );
    }
    let live = design.live_instances().count();
    let _ = writeln!(
        text,
        "Design {}: {} instances, {} nets, {} pins; netlist matches the database",
        design.top,
        live,
        design.nets.len(),
        design.pins.len()
    );
    let _ = writeln!(text);

    let rows: Vec<(String, Figures)> = start
        .scenes
        .iter()
        .map(|scene| (scene.scene.name(), figures(&scene.timing)))
        .collect();
    text.push_str(&timing_table(&rows));
    let _ = writeln!(text);

    let (split, macros) = leakage(design, library);
    let total = split.total();
    let _ = writeln!(text, "Standard-cell leakage at the typical corner (nW)");
    for (name, value) in [
        (Vt::Slvt.tag(), split.sl),
        (Vt::Lvt.tag(), split.l),
        (Vt::Rvt.tag(), split.r),
        ("other", split.other),
    ] {
        let _ = writeln!(
            text,
            "{:<14} {:>14.1} {:>7}",
            name,
            value,
            share(value, total)
        );
    }
    let _ = writeln!(text, "{:<14} {:>14.1}", "total", total);
    let roles = role_leakage(design, library);
    for (name, value) in [
        ("clock", roles.clock),
        ("registers", roles.registers),
        ("port buffers", roles.port_buffers),
        ("the rest", roles.other),
    ] {
        let _ = writeln!(
            text,
            "{:<14} {:>14.1} {:>7}",
            name,
            value,
            share(value, total)
        );
    }
    let _ = writeln!(
        text,
        "{:<14} {:>14.1}   (macros, not counted)",
        "macros", macros
    );
    let _ = writeln!(
        text,
        "{:<14} {:>14.2}",
        "cell area um2",
        cell_area(design, library)
    );
    text
}

// ============================================================================
// Run summary
// ============================================================================

pub fn folder_text(folder: &Path) -> Result<String> {
    let file = folder.join("summary.json");
    if !file.is_file() {
        return Err(Failure::input(format!(
            "{} holds no summary.json, so it is not the folder of a finished run",
            folder.display()
        )));
    }
    let summary = summary::read(&file)?;

    // The run appends its noise allowance and phase times to summary.txt,
    // which summary.json alone does not render.
    match fs::read_to_string(folder.join("summary.txt")) {
        Ok(text) => Ok(text),
        Err(_) => Ok(summary::to_text(&summary)),
    }
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
pub mod tests {
    use super::*;

    // Each title of the heading line stands over its own figure in the row
    // of the scene, both right-aligned.
    pub fn assert_columns(text: &str, scene: &str, columns: &[(&str, &str)]) {
        let heading = text.lines().find(|line| line.starts_with("scene"));
        let row = text.lines().find(|line| line.starts_with(scene));
        let (Some(heading), Some(row)) = (heading, row) else {
            panic!("no heading or no {} row\n{}", scene, text);
        };
        for (title, value) in columns {
            let end = heading.find(title).expect("title in the heading") + title.len();
            assert!(
                row[..end].ends_with(value),
                "{} over {}\n{}",
                title,
                value,
                text
            );
        }
    }

    #[test]
    fn start_table_headings_name_their_columns() {
        let figures = Figures {
            setup_wns: 62.464,
            setup_tns: 0.0,
            hold_worst: 37.259,
            hold_violations: 0,
            slew_violations: 3,
            cap_violations: 0,
            fanout_violations: 1,
            endpoints: 1702,
        };
        let text = timing_table(&[("func/slow".to_string(), figures)]);
        assert_columns(
            &text,
            "func/slow",
            &[
                ("setup WNS", "62.46"),
                ("setup TNS", "0.00"),
                ("worst hold slack", "37.26"),
                ("slew viol.", "3"),
                ("fanout viol.", "1"),
                ("endpoints", "1702"),
            ],
        );
    }
}
