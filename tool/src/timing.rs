// ----------------------------------------------------------------------------
// timing.rs : timing, endpoint and derate dump readers
// ----------------------------------------------------------------------------

use std::collections::{HashMap, HashSet};
use std::path::Path;

use crate::design::Tsv;
use crate::model::{Endpoint, PinTiming, SceneTiming};
use crate::{Failure, Result};

// ============================================================================
// Timing and endpoint dumps
// ============================================================================

const TIMING_COLUMNS: [&str; 11] = [
    "pin",
    "setup_slack",
    "hold_slack",
    "arrival_max",
    "arrival_min",
    "slew_max",
    "cap",
    "max_slew",
    "max_cap",
    "fanout",
    "max_fanout",
];
const ENDPOINT_COLUMNS: [&str; 4] = ["pin", "setup_slack", "hold_slack", "clock"];
const DERATE_COLUMNS: [&str; 4] = ["object", "kind", "early", "late"];

pub fn read_timing(file: &Path) -> Result<HashMap<String, PinTiming>> {
    let tsv = Tsv::read(file, &TIMING_COLUMNS)?;
    let mut pins = HashMap::with_capacity(tsv.len());
    for row in tsv.rows() {
        let name = row.text("pin")?.to_string();
        let timing = PinTiming {
            setup_slack: row.real("setup_slack")?,
            hold_slack: row.real("hold_slack")?,
            arrival_max: row.real("arrival_max")?,
            arrival_min: row.real("arrival_min")?,
            slew: row.real("slew_max")?,
            cap: row.real("cap")?,
            max_slew: row.real("max_slew")?,
            max_cap: row.real("max_cap")?,
            fanout: row.count("fanout")?,
            max_fanout: row.count("max_fanout")?,
        };
        if pins.insert(name.clone(), timing).is_some() {
            return Err(row.error(format!("pin {} appears twice", name)));
        }
    }
    Ok(pins)
}

pub fn read_endpoints(file: &Path) -> Result<Vec<Endpoint>> {
    let tsv = Tsv::read(file, &ENDPOINT_COLUMNS)?;
    let mut seen = HashSet::new();
    let mut endpoints = Vec::with_capacity(tsv.len());
    for row in tsv.rows() {
        let pin = row.text("pin")?.to_string();
        if !seen.insert(pin.clone()) {
            return Err(row.error(format!("endpoint {} appears twice", pin)));
        }
        let clock = match row.get("clock") {
            "-" => String::new(),
            "" => return Err(row.error("clock is empty")),
            clock => clock.to_string(),
        };
        endpoints.push(Endpoint {
            pin,
            setup_slack: row.real("setup_slack")?,
            hold_slack: row.real("hold_slack")?,
            clock,
        });
    }
    Ok(endpoints)
}

pub fn read_scene(timing: &Path, endpoints: &Path) -> Result<SceneTiming> {
    Ok(SceneTiming {
        pins: read_timing(timing)?,
        endpoints: read_endpoints(endpoints)?,
    })
}

// ============================================================================
// Scene figures
// ============================================================================

#[derive(Clone, Debug, Default, PartialEq)]
pub struct Figures {
    pub setup_wns: f64,
    pub setup_tns: f64,
    pub hold_worst: f64,
    pub hold_violations: usize,
    pub slew_violations: usize,
    pub cap_violations: usize,
    pub fanout_violations: usize,
    pub endpoints: usize,
}

// WNS is the least setup slack, positive or not, and TNS adds the negative
// ones. WNS and the worst hold slack are 0 where no endpoint has a setup or
// a hold check.
pub fn figures(timing: &SceneTiming) -> Figures {
    let mut figures = Figures {
        endpoints: timing.endpoints.len(),
        setup_wns: f64::INFINITY,
        hold_worst: f64::INFINITY,
        ..Figures::default()
    };
    for endpoint in &timing.endpoints {
        if let Some(slack) = endpoint.setup_slack {
            if slack < 0.0 {
                figures.setup_tns += slack;
            }
            figures.setup_wns = figures.setup_wns.min(slack);
        }
        if let Some(slack) = endpoint.hold_slack {
            if slack < 0.0 {
                figures.hold_violations += 1;
            }
            figures.hold_worst = figures.hold_worst.min(slack);
        }
    }
    for slack in [&mut figures.setup_wns, &mut figures.hold_worst] {
        if *slack == f64::INFINITY {
            *slack = 0.0;
        }
    }
    for pin in timing.pins.values() {
        if let (Some(value), Some(limit)) = (pin.slew, pin.max_slew) {
            if value > limit {
                figures.slew_violations += 1;
            }
        }
        if let (Some(value), Some(limit)) = (pin.cap, pin.max_cap) {
            if value > limit {
                figures.cap_violations += 1;
            }
        }
        if let (Some(value), Some(limit)) = (pin.fanout, pin.max_fanout) {
            if value > limit {
                figures.fanout_violations += 1;
            }
        }
    }
    figures
}

// ============================================================================
// Derates
// ============================================================================

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash)]
pub enum DerateKind {
    Cell,
    Net,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Derate {
    pub object: String,
    pub kind: DerateKind,
    pub early: f64,
    pub late: f64,
}

pub fn read_derates(file: &Path) -> Result<Vec<Derate>> {
    let tsv = Tsv::read(file, &DERATE_COLUMNS)?;
    let mut seen = HashSet::new();
    let mut rows = Vec::new();
    for row in tsv.rows() {
        let object = row.text("object")?.to_string();
        let kind = match row.get("kind") {
            "cell" => DerateKind::Cell,
            "net" => DerateKind::Net,
            other => return Err(row.error(format!("kind '{}' is neither cell nor net", other))),
        };
        if !seen.insert((object.clone(), kind)) {
            return Err(row.error(format!("{:?} derate of {} appears twice", kind, object)));
        }
        let fraction = |column: &str| -> Result<f64> {
            row.real(column)?
                .ok_or_else(|| row.error(format!("{} is missing", column)))
        };
        rows.push(Derate {
            object,
            kind,
            early: fraction("early")?,
            late: fraction("late")?,
        });
    }
    Ok(rows)
}

#[derive(Clone, Copy, Debug)]
pub struct Expected {
    pub cell: f64,
    pub net: f64,
    pub macro_cell: f64,
}

const SLACK: f64 = 1e-9;

// Every shortfall of one scene, or nothing when its derates are enough.
pub fn derate_shortfalls(
    scene: &str,
    rows: &[Derate],
    expected: &Expected,
    macros: &[String],
) -> Vec<String> {
    let mut problems = Vec::new();
    let find = |object: &str, kind: DerateKind| {
        rows.iter()
            .find(|row| row.object == object && row.kind == kind)
    };
    for (kind, least, key) in [
        (DerateKind::Cell, expected.cell, "derate.cell"),
        (DerateKind::Net, expected.net, "derate.net"),
    ] {
        let label = if kind == DerateKind::Cell {
            "cell"
        } else {
            "net"
        };
        match find("*", kind) {
            None => problems.push(format!("{}: no global {} derate", scene, label)),
            Some(row) => {
                for (edge, value) in [("early", row.early), ("late", row.late)] {
                    if value + SLACK < least {
                        problems.push(format!(
                            "{}: {} {} derate {} is below {} {}",
                            scene, edge, label, value, key, least
                        ));
                    }
                }
            }
        }
    }
    for name in macros {
        match find(name, DerateKind::Cell) {
            None => problems.push(format!("{}: macro {} has no instance derate", scene, name)),
            Some(row) => {
                for (edge, value) in [("early", row.early), ("late", row.late)] {
                    if value + SLACK < expected.macro_cell {
                        problems.push(format!(
                            "{}: {} derate {} of macro {} is below derate.macro {}",
                            scene, edge, value, name, expected.macro_cell
                        ));
                    }
                }
            }
        }
    }
    problems
}

pub fn check_derates(
    scenes: &[(String, Vec<Derate>)],
    expected: &Expected,
    macros: &[String],
) -> Result<()> {
    let mut problems = Vec::new();
    for (scene, rows) in scenes {
        problems.extend(derate_shortfalls(scene, rows, expected, macros));
    }
    if problems.is_empty() {
        Ok(())
    } else {
        Err(Failure::derate(format!(
            "derates below the settings:\n  {}",
            problems.join("\n  ")
        )))
    }
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use std::path::PathBuf;

    fn cases() -> PathBuf {
        Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases/timing")
    }

    #[test]
    fn reads_timing_and_endpoints() {
        let scene =
            read_scene(&cases().join("timing.tsv"), &cases().join("endpoints.tsv")).unwrap();
        let pin = &scene.pins["b1/Y"];
        assert_eq!(pin.setup_slack, Some(12.5));
        assert_eq!(pin.hold_slack, None);
        assert_eq!(pin.cap, Some(1.8));
        assert_eq!(pin.fanout, Some(2));
        assert_eq!(scene.endpoints.len(), 3);
        assert_eq!(scene.endpoints[2].clock, "");
        let figures = figures(&scene);
        assert_eq!(figures.setup_wns, -4.0);
        assert_eq!(figures.setup_tns, -5.5);
        assert_eq!(figures.hold_worst, -2.0);
        assert_eq!(figures.hold_violations, 1);
        assert_eq!(figures.slew_violations, 1);
        assert_eq!(figures.cap_violations, 0);
    }

    // WNS stays the least slack where every endpoint has slack to spare.
    #[test]
    fn positive_wns_is_kept() {
        let endpoint = |pin: &str, setup: Option<f64>, hold: Option<f64>| Endpoint {
            pin: pin.to_string(),
            setup_slack: setup,
            hold_slack: hold,
            clock: "clk".to_string(),
        };
        let mut scene = SceneTiming::default();
        scene.endpoints = vec![
            endpoint("r1/D", Some(62.464), Some(37.259)),
            endpoint("r2/D", Some(80.0), Some(40.0)),
            endpoint("dout", None, None),
        ];
        let found = figures(&scene);
        assert_eq!(found.setup_wns, 62.464);
        assert_eq!(found.setup_tns, 0.0);
        assert_eq!(found.hold_worst, 37.259);
        assert_eq!(found.hold_violations, 0);
        scene.endpoints = vec![endpoint("dout", None, None)];
        assert_eq!(figures(&scene).setup_wns, 0.0);
    }

    #[test]
    fn strict_rows() {
        let text = "pin\tsetup_slack\thold_slack\tclock\nr1/D\tx\t1\tclk\n";
        let file =
            std::env::temp_dir().join(format!("reclaim-endpoints-{}.tsv", std::process::id()));
        std::fs::write(&file, text).unwrap();
        let error = read_endpoints(&file).unwrap_err();
        assert!(
            error
                .message
                .ends_with(":2: setup_slack 'x' is not a number"),
            "{}",
            error.message
        );
        std::fs::write(&file, "pin\tsetup_slack\tclock\n").unwrap();
        let error = read_endpoints(&file).unwrap_err();
        assert!(
            error.message.contains("column 'hold_slack' is missing"),
            "{}",
            error.message
        );
        let _ = std::fs::remove_file(&file);
    }

    #[test]
    fn derates() {
        let rows = read_derates(&cases().join("derates.tsv")).unwrap();
        let expected = Expected {
            cell: 0.05,
            net: 0.05,
            macro_cell: 0.10,
        };
        let macros = vec!["ram0".to_string(), "ram1".to_string()];
        let problems = derate_shortfalls("func/slow", &rows, &expected, &macros);
        assert_eq!(
            problems,
            vec![
                "func/slow: early net derate 0.03 is below derate.net 0.05".to_string(),
                "func/slow: macro ram1 has no instance derate".to_string(),
            ]
        );
        let error =
            check_derates(&[("func/slow".to_string(), rows)], &expected, &macros).unwrap_err();
        assert_eq!(error.code, crate::EXIT_DERATE);
    }
}
