// ----------------------------------------------------------------------------
// declined.rs : declined candidate list
// ----------------------------------------------------------------------------

use std::collections::{BTreeMap, HashSet};
use std::fmt::Write as _;
use std::path::Path;

use crate::design::Tsv;
use crate::{Failure, Result};

// ============================================================================
// Reasons
// ============================================================================

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, PartialOrd, Ord)]
pub enum Reason {
    DontTouch,
    Clock,
    MacroNet,
    PortBuffer,
    Physical,
    Macro,
    NoOption,
    DontUse,
    ResizeFloor,
    SetupFloor,
    SetupPad,
    RerouteFloor,
    HoldFloor,
    Slew,
    Cap,
    Fanout,
    Area,
    Unannotated,
    BackoffSetup,
    BackoffHold,
    BackoffElectric,
    BackoffRoute,
    Dependency,
    FinalReplay,
}

impl Reason {
    pub const ALL: [Reason; 24] = [
        Reason::DontTouch,
        Reason::Clock,
        Reason::MacroNet,
        Reason::PortBuffer,
        Reason::Physical,
        Reason::Macro,
        Reason::NoOption,
        Reason::DontUse,
        Reason::ResizeFloor,
        Reason::SetupFloor,
        Reason::SetupPad,
        Reason::RerouteFloor,
        Reason::HoldFloor,
        Reason::Slew,
        Reason::Cap,
        Reason::Fanout,
        Reason::Area,
        Reason::Unannotated,
        Reason::BackoffSetup,
        Reason::BackoffHold,
        Reason::BackoffElectric,
        Reason::BackoffRoute,
        Reason::Dependency,
        Reason::FinalReplay,
    ];

    pub fn code(self) -> &'static str {
        match self {
            Reason::DontTouch => "dont_touch",
            Reason::Clock => "clock",
            Reason::MacroNet => "macro_net",
            Reason::PortBuffer => "port_buffer",
            Reason::Physical => "physical",
            Reason::Macro => "macro",
            Reason::NoOption => "no_option",
            Reason::DontUse => "dont_use",
            Reason::ResizeFloor => "resize_floor",
            Reason::SetupFloor => "setup_floor",
            Reason::SetupPad => "setup_pad",
            Reason::RerouteFloor => "reroute_floor",
            Reason::HoldFloor => "hold_floor",
            Reason::Slew => "slew",
            Reason::Cap => "cap",
            Reason::Fanout => "fanout",
            Reason::Area => "area",
            Reason::Unannotated => "unannotated",
            Reason::BackoffSetup => "backoff_setup",
            Reason::BackoffHold => "backoff_hold",
            Reason::BackoffElectric => "backoff_electric",
            Reason::BackoffRoute => "backoff_route",
            Reason::Dependency => "dependency",
            Reason::FinalReplay => "final_replay",
        }
    }

    pub fn from_code(code: &str) -> Option<Reason> {
        Reason::ALL
            .iter()
            .copied()
            .find(|reason| reason.code() == code)
    }

    // Reasons of a protected object, which is listed once with no option.
    pub fn is_protection(self) -> bool {
        matches!(
            self,
            Reason::DontTouch
                | Reason::Clock
                | Reason::MacroNet
                | Reason::PortBuffer
                | Reason::Physical
                | Reason::Macro
        )
    }
}

// ============================================================================
// Rows
// ============================================================================

#[derive(Clone, Debug, PartialEq)]
pub struct Row {
    pub object: String,
    pub option: Option<String>,
    pub reason: Reason,
    pub scene: Option<String>,
    pub detail: String,
}

impl Row {
    // From the text fields that the passes keep, "-" standing for none.
    pub fn from_fields(
        object: &str,
        option: &str,
        reason: &str,
        scene: &str,
        detail: &str,
    ) -> Result<Row> {
        let reason = Reason::from_code(reason)
            .ok_or_else(|| Failure::input(format!("decline reason '{}' is not known", reason)))?;
        let none = |text: &str| (!text.is_empty() && text != "-").then(|| text.to_string());
        Ok(Row {
            object: object.to_string(),
            option: none(option),
            reason,
            scene: none(scene),
            detail: detail.to_string(),
        })
    }
}

// Tabs and line breaks in free text would split the row.
fn clean(text: &str) -> String {
    let text: String = text
        .chars()
        .map(|c| {
            if matches!(c, '\t' | '\n' | '\r') {
                ' '
            } else {
                c
            }
        })
        .collect();
    if text.trim().is_empty() {
        "-".to_string()
    } else {
        text
    }
}

// Collects declines, listing each protected object once.
#[derive(Clone, Debug, Default)]
pub struct Declines {
    pub rows: Vec<Row>,
    protected: HashSet<String>,
}

impl Declines {
    pub fn add(&mut self, row: Row) {
        if row.option.is_none()
            && row.reason.is_protection()
            && !self.protected.insert(row.object.clone())
        {
            return;
        }
        self.rows.push(row);
    }

    pub fn counts(&self) -> BTreeMap<&'static str, usize> {
        counts(&self.rows)
    }
}

pub fn counts(rows: &[Row]) -> BTreeMap<&'static str, usize> {
    let mut counts = BTreeMap::new();
    for row in rows {
        *counts.entry(row.reason.code()).or_insert(0) += 1;
    }
    counts
}

// ============================================================================
// File
// ============================================================================

const COLUMNS: [&str; 5] = ["object", "option", "reason", "scene", "detail"];

pub fn format(rows: &[Row]) -> String {
    let mut text = COLUMNS.join("\t");
    text.push('\n');
    for row in rows {
        let _ = writeln!(
            text,
            "{}\t{}\t{}\t{}\t{}",
            clean(&row.object),
            clean(row.option.as_deref().unwrap_or("-")),
            row.reason.code(),
            clean(row.scene.as_deref().unwrap_or("-")),
            clean(&row.detail)
        );
    }
    text
}

pub fn write(path: &Path, rows: &[Row]) -> Result<()> {
    std::fs::write(path, format(rows))
        .map_err(|error| Failure::input(format!("{}: {}", path.display(), error)))
}

pub fn read(path: &Path) -> Result<Vec<Row>> {
    let tsv = Tsv::read(path, &COLUMNS)?;
    let mut rows = Vec::with_capacity(tsv.len());
    for row in tsv.rows() {
        let reason = row.get("reason");
        let parsed = Row::from_fields(
            row.text("object")?,
            row.get("option"),
            reason,
            row.get("scene"),
            row.get("detail"),
        )
        .map_err(|_| row.error(format!("reason '{}' is not known", reason)))?;
        let detail = if parsed.detail == "-" {
            String::new()
        } else {
            parsed.detail
        };
        rows.push(Row { detail, ..parsed });
    }
    Ok(rows)
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn codes_round_trip() {
        for reason in Reason::ALL {
            assert_eq!(Reason::from_code(reason.code()), Some(reason));
        }
        assert_eq!(Reason::from_code("spare"), None);
    }

    #[test]
    fn file_round_trip() {
        let mut declines = Declines::default();
        declines.add(Row::from_fields("u_clk_mux", "-", "dont_touch", "-", "").unwrap());
        declines.add(Row::from_fields("u_clk_mux", "-", "dont_touch", "-", "").unwrap());
        declines.add(
            Row::from_fields(
                "u_alu/_412_",
                "swap INVx2_ASAP7_75t_L",
                "setup_floor",
                "func/slow",
                "r3/D\t-1.2 below\n-0.5",
            )
            .unwrap(),
        );
        assert_eq!(declines.rows.len(), 2);
        let file =
            std::env::temp_dir().join(format!("reclaim-declined-{}.tsv", std::process::id()));
        write(&file, &declines.rows).unwrap();
        let text = std::fs::read_to_string(&file).unwrap();
        assert_eq!(
            text,
            "object\toption\treason\tscene\tdetail\n\
             u_clk_mux\t-\tdont_touch\t-\t-\n\
             u_alu/_412_\tswap INVx2_ASAP7_75t_L\tsetup_floor\tfunc/slow\tr3/D -1.2 below -0.5\n"
        );
        let rows = read(&file).unwrap();
        assert_eq!(rows[0].option, None);
        assert_eq!(rows[0].detail, "");
        assert_eq!(rows[1].scene.as_deref(), Some("func/slow"));
        assert_eq!(declines.counts()["setup_floor"], 1);
        std::fs::write(
            &file,
            "object\toption\treason\tscene\tdetail\nx\t-\tbored\t-\t-\n",
        )
        .unwrap();
        let error = read(&file).unwrap_err();
        assert!(
            error.message.contains(":2: reason 'bored'"),
            "{}",
            error.message
        );
        let _ = std::fs::remove_file(&file);
    }
}
