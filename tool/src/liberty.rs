// ----------------------------------------------------------------------------
// liberty.rs : direct NLDM Liberty reader
// ----------------------------------------------------------------------------

use std::collections::{BTreeMap, HashMap};
use std::io::Read;
use std::path::{Path, PathBuf};
use std::time::Instant;

use crate::model::{
    Arc, ArcKind, CellKind, Corner, LibPin, Library, Master, MasterView, PinDir, Sense, Table, Vt,
};
use crate::{Failure, Result};

// ============================================================================
// Load options and sources
// ============================================================================

// One Liberty file to read. A macro file has no corner of its own and gives
// the same view at every corner.
#[derive(Clone, Debug)]
pub struct Source {
    pub path: PathBuf,
    pub corner: Option<Corner>,
    pub from_pattern: bool,
}

#[derive(Clone, Debug)]
pub struct Options {
    pub vt_suffix: Vec<(Vt, String)>,
    pub dont_use: Vec<String>,
    // corners every standard cell must have a view at
    pub require: Vec<Corner>,
    pub threads: usize,
}

impl Default for Options {
    fn default() -> Options {
        Options {
            vt_suffix: vec![
                (Vt::Rvt, "_R".to_string()),
                (Vt::Lvt, "_L".to_string()),
                (Vt::Slvt, "_SL".to_string()),
            ],
            dont_use: Vec::new(),
            require: vec![Corner::Slow, Corner::Fast, Corner::Typical],
            threads: 3,
        }
    }
}

#[derive(Clone, Debug, Default)]
pub struct LoadReport {
    pub files: usize,
    pub bytes: usize,
    // pattern matches whose masters carry no Vt suffix (the ASAP7 _SRAM files)
    pub skipped: Vec<PathBuf>,
    pub seconds: f64,
}

// ============================================================================
// Parsed file
// ============================================================================

#[derive(Clone, Debug)]
pub struct ParsedCell {
    pub name: String,
    pub line: usize,
    pub area: f64,
    pub leakage: f64, // nW
    pub pins: Vec<LibPin>,
    pub arcs: Vec<Arc>,
    pub sequential: Option<CellKind>,
    pub clock_gate: bool,
    pub dont_use: bool,
}

#[derive(Clone, Debug)]
pub struct ParsedLibrary {
    pub name: String,
    pub cells: Vec<ParsedCell>,
}

// ============================================================================
// Statement reader
// ============================================================================

enum Statement<'a> {
    Simple { name: &'a str, value: &'a str },
    Complex { name: &'a str, args: &'a [u8] },
    Group { name: &'a str, args: &'a [u8] },
    End,
    Eof,
}

struct Reader<'a> {
    text: &'a [u8],
    pos: usize,
    line: usize,
    file: &'a str,
}

fn is_word_end(byte: u8) -> bool {
    matches!(
        byte,
        b' ' | b'\t' | b'\r' | b'\n' | b':' | b';' | b'(' | b')' | b'{' | b'}' | b'"' | b','
    )
}

impl<'a> Reader<'a> {
    fn error(&self, message: impl AsRef<str>) -> Failure {
        Failure::input(format!("{}:{}: {}", self.file, self.line, message.as_ref()))
    }

    fn peek(&self) -> Option<u8> {
        self.text.get(self.pos).copied()
    }

    fn skip_comment(&mut self) -> Result<()> {
        let start = self.line;
        self.pos += 2;
        while self.pos + 1 < self.text.len() {
            match self.text[self.pos] {
                b'\n' => self.line += 1,
                b'*' if self.text[self.pos + 1] == b'/' => {
                    self.pos += 2;
                    return Ok(());
                }
                _ => {}
            }
            self.pos += 1;
        }
        Err(Failure::input(format!(
            "{}:{}: comment is never closed",
            self.file, start
        )))
    }

    // Blanks, line continuations, comments and stray semicolons.
    fn skip_blank(&mut self) -> Result<()> {
        while let Some(byte) = self.peek() {
            match byte {
                b'\n' => {
                    self.line += 1;
                    self.pos += 1;
                }
                b' ' | b'\t' | b'\r' | b'\\' | b';' => self.pos += 1,
                b'/' if self.text.get(self.pos + 1) == Some(&b'*') => self.skip_comment()?,
                _ => break,
            }
        }
        Ok(())
    }

    fn skip_string(&mut self) -> Result<()> {
        let start = self.line;
        self.pos += 1;
        while let Some(byte) = self.peek() {
            self.pos += 1;
            match byte {
                b'"' => return Ok(()),
                b'\n' => self.line += 1,
                b'\\' => {
                    if self.peek() == Some(b'\n') {
                        self.line += 1;
                    }
                    self.pos += 1;
                }
                _ => {}
            }
        }
        Err(Failure::input(format!(
            "{}:{}: string is never closed",
            self.file, start
        )))
    }

    fn word(&mut self) -> &'a str {
        let start = self.pos;
        while let Some(byte) = self.peek() {
            if is_word_end(byte) {
                break;
            }
            self.pos += 1;
        }
        std::str::from_utf8(&self.text[start..self.pos]).unwrap_or("")
    }

    fn next(&mut self) -> Result<Statement<'a>> {
        self.skip_blank()?;
        let Some(byte) = self.peek() else {
            return Ok(Statement::Eof);
        };
        if byte == b'}' {
            self.pos += 1;
            return Ok(Statement::End);
        }
        let name = self.word();
        if name.is_empty() {
            return Err(self.error(format!("unexpected '{}'", byte as char)));
        }
        while matches!(self.peek(), Some(b' ' | b'\t' | b'\r')) {
            self.pos += 1;
        }
        match self.peek() {
            Some(b':') => {
                self.pos += 1;
                let value = self.simple_value()?;
                Ok(Statement::Simple { name, value })
            }
            Some(b'(') => {
                let args = self.arguments()?;
                self.skip_blank()?;
                if self.peek() == Some(b'{') {
                    self.pos += 1;
                    Ok(Statement::Group { name, args })
                } else {
                    Ok(Statement::Complex { name, args })
                }
            }
            _ => Err(self.error(format!("'{}' is neither an attribute nor a group", name))),
        }
    }

    // A simple value ends at a semicolon or at the end of the line, because
    // the ASAP7 files write `area : 0.0729` without one.
    fn simple_value(&mut self) -> Result<&'a str> {
        while matches!(self.peek(), Some(b' ' | b'\t' | b'\r')) {
            self.pos += 1;
        }
        let value = if self.peek() == Some(b'"') {
            let start = self.pos + 1;
            self.skip_string()?;
            &self.text[start..self.pos - 1]
        } else {
            let start = self.pos;
            while let Some(byte) = self.peek() {
                if matches!(byte, b';' | b'\n' | b'}') {
                    break;
                }
                self.pos += 1;
            }
            &self.text[start..self.pos]
        };
        while matches!(self.peek(), Some(b' ' | b'\t' | b'\r')) {
            self.pos += 1;
        }
        if self.peek() == Some(b';') {
            self.pos += 1;
        }
        std::str::from_utf8(value)
            .map(|text| text.trim())
            .map_err(|_| self.error("attribute value is not UTF-8"))
    }

    fn arguments(&mut self) -> Result<&'a [u8]> {
        let start_line = self.line;
        self.pos += 1;
        let start = self.pos;
        while let Some(byte) = self.peek() {
            match byte {
                b')' => {
                    let args = &self.text[start..self.pos];
                    self.pos += 1;
                    return Ok(args);
                }
                b'"' => self.skip_string()?,
                b'\n' => {
                    self.line += 1;
                    self.pos += 1;
                }
                _ => self.pos += 1,
            }
        }
        Err(Failure::input(format!(
            "{}:{}: argument list is never closed",
            self.file, start_line
        )))
    }

    fn skip_group(&mut self) -> Result<()> {
        let start = self.line;
        let mut depth = 1usize;
        while let Some(byte) = self.peek() {
            match byte {
                b'"' => {
                    self.skip_string()?;
                    continue;
                }
                b'/' if self.text.get(self.pos + 1) == Some(&b'*') => {
                    self.skip_comment()?;
                    continue;
                }
                b'\n' => self.line += 1,
                b'{' => depth += 1,
                b'}' => {
                    depth -= 1;
                    if depth == 0 {
                        self.pos += 1;
                        return Ok(());
                    }
                }
                _ => {}
            }
            self.pos += 1;
        }
        Err(Failure::input(format!(
            "{}:{}: group is never closed",
            self.file, start
        )))
    }
}

// Comma-separated arguments with their quotes removed.
fn split_args(args: &[u8]) -> Vec<String> {
    let mut parts = Vec::new();
    let mut current = String::new();
    let mut quoted = false;
    for &byte in args {
        match byte {
            b'"' => quoted = !quoted,
            b',' if !quoted => {
                parts.push(current.trim().to_string());
                current.clear();
            }
            b'\\' | b'\n' | b'\r' if !quoted => current.push(' '),
            _ => current.push(byte as char),
        }
    }
    let last = current.trim();
    if !last.is_empty() || !parts.is_empty() {
        parts.push(last.to_string());
    }
    parts
}

fn parse_numbers(reader: &Reader, args: &[u8], out: &mut Vec<f64>) -> Result<()> {
    out.clear();
    let mut index = 0;
    while index < args.len() {
        let byte = args[index];
        if byte.is_ascii_digit() || matches!(byte, b'-' | b'+' | b'.') {
            let start = index;
            while index < args.len()
                && (args[index].is_ascii_alphanumeric()
                    || matches!(args[index], b'-' | b'+' | b'.'))
            {
                index += 1;
            }
            let token = std::str::from_utf8(&args[start..index]).unwrap_or("");
            let value: f64 = token
                .parse()
                .map_err(|_| reader.error(format!("'{}' is not a number", token)))?;
            out.push(value);
        } else if matches!(byte, b' ' | b'\t' | b'\r' | b'\n' | b',' | b'"' | b'\\') {
            index += 1;
        } else {
            return Err(reader.error(format!("unexpected '{}' in a number list", byte as char)));
        }
    }
    Ok(())
}

fn parse_number(reader: &Reader, name: &str, value: &str) -> Result<f64> {
    value
        .trim()
        .parse()
        .map_err(|_| reader.error(format!("{} '{}' is not a number", name, value)))
}

fn parse_bool(reader: &Reader, name: &str, value: &str) -> Result<bool> {
    match value {
        "true" => Ok(true),
        "false" => Ok(false),
        _ => Err(reader.error(format!("{} '{}' is neither true nor false", name, value))),
    }
}

// ============================================================================
// Units
// ============================================================================

// Scale of "1ps", "10ps", "1ns" and so on to the target unit, given the
// prefixes of the target's own unit.
fn unit_scale(text: &str, base: &str, to_target: &[(&str, f64)]) -> Option<f64> {
    let text = text.trim().trim_matches('"');
    let split = text
        .find(|c: char| !(c.is_ascii_digit() || c == '.'))
        .unwrap_or(text.len());
    let count: f64 = if split == 0 {
        1.0
    } else {
        text[..split].parse().ok()?
    };
    let unit = text[split..].trim();
    let prefix = unit.strip_suffix(base).or_else(|| {
        unit.to_ascii_lowercase()
            .strip_suffix(&base.to_ascii_lowercase())
            .map(|_| &unit[..unit.len() - base.len()])
    })?;
    to_target
        .iter()
        .find(|(name, _)| name.eq_ignore_ascii_case(prefix))
        .map(|(_, scale)| count * scale)
}

const TIME_TO_PS: [(&str, f64); 5] = [("f", 1e-3), ("p", 1.0), ("n", 1e3), ("u", 1e6), ("m", 1e9)];
const CAP_TO_FF: [(&str, f64); 5] = [("a", 1e-3), ("f", 1.0), ("p", 1e3), ("n", 1e6), ("u", 1e9)];
const POWER_TO_NW: [(&str, f64); 6] = [
    ("f", 1e-6),
    ("p", 1e-3),
    ("n", 1.0),
    ("u", 1e3),
    ("m", 1e6),
    ("", 1e9),
];

#[derive(Clone, Copy, Debug)]
struct Units {
    time: Option<f64>,
    cap: Option<f64>,
    leakage: Option<f64>,
}

// ============================================================================
// Table templates
// ============================================================================

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
enum Axis {
    // transition at the arc's from pin (input or related pin)
    From,
    // output load
    Load,
    // transition at the constrained pin
    Constrained,
}

#[derive(Clone, Debug, Default)]
struct Template {
    axes: Vec<Axis>,
    index: Vec<Vec<f64>>,
}

fn axis_of(variable: &str) -> Option<Axis> {
    match variable {
        "input_net_transition" | "related_pin_transition" | "input_transition_time" => {
            Some(Axis::From)
        }
        "total_output_net_capacitance" => Some(Axis::Load),
        "constrained_pin_transition" => Some(Axis::Constrained),
        _ => None,
    }
}

// ============================================================================
// File parser
// ============================================================================

struct Parser<'a> {
    reader: Reader<'a>,
    units: Units,
    templates: HashMap<String, Template>,
    bus_types: HashMap<String, (i64, i64)>,
    default_max_transition: Option<f64>,
    numbers: Vec<f64>,
}

#[derive(Default)]
struct PinDraft {
    names: Vec<String>,
    dir: Option<PinDir>,
    internal: bool,
    cap: Option<f64>,
    rise_cap: Option<f64>,
    fall_cap: Option<f64>,
    max_cap: Option<f64>,
    max_slew: Option<f64>,
    function: Option<String>,
    clock: bool,
    arcs: Vec<Arc>,
    bus_type: Option<String>,
}

#[derive(Default)]
struct LeakageSum {
    unconditional: f64,
    found_unconditional: bool,
    conditional: BTreeMap<String, f64>,
}

impl<'a> Parser<'a> {
    fn time(&self) -> Result<f64> {
        self.units.time.ok_or_else(|| {
            self.reader
                .error("time_unit must come before the first cell")
        })
    }

    fn cap(&self) -> Result<f64> {
        self.units.cap.ok_or_else(|| {
            self.reader
                .error("capacitive_load_unit must come before the first cell")
        })
    }

    fn library(&mut self) -> Result<ParsedLibrary> {
        let name = loop {
            match self.reader.next()? {
                Statement::Group {
                    name: "library",
                    args,
                } => break split_args(args).into_iter().next().unwrap_or_default(),
                Statement::Eof => return Err(self.reader.error("no library group")),
                Statement::Group { .. } => self.reader.skip_group()?,
                _ => {}
            }
        };
        let mut cells = Vec::new();
        loop {
            match self.reader.next()? {
                Statement::End => break,
                Statement::Eof => return Err(self.reader.error("library group is never closed")),
                Statement::Simple { name, value } => match name {
                    "time_unit" => {
                        self.units.time =
                            Some(unit_scale(value, "s", &TIME_TO_PS).ok_or_else(|| {
                                self.reader.error(format!("time_unit '{}'", value))
                            })?)
                    }
                    "leakage_power_unit" => {
                        self.units.leakage =
                            Some(unit_scale(value, "W", &POWER_TO_NW).ok_or_else(|| {
                                self.reader.error(format!("leakage_power_unit '{}'", value))
                            })?)
                    }
                    "default_max_transition" => {
                        self.default_max_transition = Some(parse_number(&self.reader, name, value)?)
                    }
                    _ => {}
                },
                Statement::Complex { name, args } => {
                    if name == "capacitive_load_unit" {
                        let parts = split_args(args);
                        let scale = match parts.as_slice() {
                            [count, unit] => count.parse::<f64>().ok().and_then(|count| {
                                unit_scale(unit, "f", &CAP_TO_FF).map(|scale| count * scale)
                            }),
                            _ => None,
                        };
                        self.units.cap = Some(scale.ok_or_else(|| {
                            self.reader
                                .error("capacitive_load_unit must read (COUNT, UNIT)")
                        })?);
                    }
                }
                Statement::Group { name, args } => match name {
                    "lu_table_template" => self.template(args)?,
                    "type" => self.bus_type(args)?,
                    "cell" => cells.push(self.cell(args)?),
                    _ => self.reader.skip_group()?,
                },
            }
        }
        if let Some(limit) = self.default_max_transition {
            let scale = self.units.time.unwrap_or(1.0);
            for cell in &mut cells {
                for pin in &mut cell.pins {
                    if pin.max_slew.is_none() {
                        pin.max_slew = Some(limit * scale);
                    }
                }
            }
        }
        Ok(ParsedLibrary { name, cells })
    }

    fn template(&mut self, args: &[u8]) -> Result<()> {
        let name = split_args(args).into_iter().next().unwrap_or_default();
        let mut variables: [Option<String>; 3] = [None, None, None];
        let mut index: [Vec<f64>; 3] = [Vec::new(), Vec::new(), Vec::new()];
        loop {
            match self.reader.next()? {
                Statement::End => break,
                Statement::Eof => return Err(self.reader.error("template is never closed")),
                Statement::Simple { name, value } => {
                    if let Some(slot) = ["variable_1", "variable_2", "variable_3"]
                        .iter()
                        .position(|key| *key == name)
                    {
                        variables[slot] = Some(value.to_string());
                    }
                }
                Statement::Complex { name, args } => {
                    if let Some(slot) = ["index_1", "index_2", "index_3"]
                        .iter()
                        .position(|key| *key == name)
                    {
                        parse_numbers(&self.reader, args, &mut self.numbers)?;
                        index[slot] = self.numbers.clone();
                    }
                }
                Statement::Group { .. } => self.reader.skip_group()?,
            }
        }

        // Templates over other variables (power, waveforms) stay unknown, so
        // a timing table that names one is an error when it is read.
        if variables[2].is_some() {
            return Ok(());
        }
        let mut axes = Vec::new();
        for variable in variables.iter().flatten() {
            match axis_of(variable) {
                Some(axis) => axes.push(axis),
                None => return Ok(()),
            }
        }
        let [index1, index2, _] = index;
        self.templates.insert(
            name,
            Template {
                axes,
                index: vec![index1, index2],
            },
        );
        Ok(())
    }

    fn bus_type(&mut self, args: &[u8]) -> Result<()> {
        let name = split_args(args).into_iter().next().unwrap_or_default();
        let mut from = None;
        let mut to = None;
        loop {
            match self.reader.next()? {
                Statement::End => break,
                Statement::Eof => return Err(self.reader.error("type group is never closed")),
                Statement::Simple { name, value } => match name {
                    "bit_from" => from = Some(parse_number(&self.reader, name, value)? as i64),
                    "bit_to" => to = Some(parse_number(&self.reader, name, value)? as i64),
                    _ => {}
                },
                Statement::Complex { .. } => {}
                Statement::Group { .. } => self.reader.skip_group()?,
            }
        }
        match (from, to) {
            (Some(from), Some(to)) => {
                self.bus_types.insert(name, (from, to));
                Ok(())
            }
            _ => Err(self
                .reader
                .error(format!("type {} has no bit_from and bit_to", name))),
        }
    }

    fn cell(&mut self, args: &[u8]) -> Result<ParsedCell> {
        let line = self.reader.line;
        let name = split_args(args).into_iter().next().unwrap_or_default();
        self.time()?;
        self.cap()?;
        let mut cell = ParsedCell {
            name,
            line,
            area: 0.0,
            leakage: 0.0,
            pins: Vec::new(),
            arcs: Vec::new(),
            sequential: None,
            clock_gate: false,
            dont_use: false,
        };
        let mut cell_leakage = None;
        let mut leakage = LeakageSum::default();
        loop {
            match self.reader.next()? {
                Statement::End => break,
                Statement::Eof => {
                    return Err(self
                        .reader
                        .error(format!("cell {} is never closed", cell.name)))
                }
                Statement::Simple { name, value } => match name {
                    "area" => cell.area = parse_number(&self.reader, name, value)?,
                    "cell_leakage_power" => {
                        cell_leakage = Some(parse_number(&self.reader, name, value)?)
                    }
                    "clock_gating_integrated_cell" => cell.clock_gate = true,
                    "dont_use" => cell.dont_use = parse_bool(&self.reader, name, value)?,
                    _ => {}
                },
                Statement::Complex { .. } => {}
                Statement::Group { name, args } => match name {
                    "pin" | "bus" => {
                        let draft = self.pin(args, name == "bus")?;
                        self.add_pins(&mut cell, draft)?;
                    }
                    "ff" | "ff_bank" => {
                        cell.sequential = Some(CellKind::Register);
                        self.reader.skip_group()?;
                    }
                    "latch" | "latch_bank" => {
                        if cell.sequential.is_none() {
                            cell.sequential = Some(CellKind::Latch);
                        }
                        self.reader.skip_group()?;
                    }
                    "leakage_power" => self.leakage_power(&mut leakage)?,
                    _ => self.reader.skip_group()?,
                },
            }
        }

        // Leakage prefers cell_leakage_power, then the unconditional
        // leakage_power groups (the state average in the ASAP7 files), then
        // the mean over the conditional states.
        let value = if let Some(value) = cell_leakage {
            Some(value)
        } else if leakage.found_unconditional {
            Some(leakage.unconditional)
        } else if !leakage.conditional.is_empty() {
            Some(leakage.conditional.values().sum::<f64>() / leakage.conditional.len() as f64)
        } else {
            None
        };
        if let Some(value) = value {
            let scale = self.units.leakage.ok_or_else(|| {
                self.reader.error(format!(
                    "cell {} has leakage but the library has no leakage_power_unit",
                    cell.name
                ))
            })?;
            cell.leakage = value * scale;
        }
        Ok(cell)
    }

    fn leakage_power(&mut self, sum: &mut LeakageSum) -> Result<()> {
        let mut value = None;
        let mut when = None;
        loop {
            match self.reader.next()? {
                Statement::End => break,
                Statement::Eof => return Err(self.reader.error("leakage_power is never closed")),
                Statement::Simple { name, value: text } => match name {
                    "value" => value = Some(parse_number(&self.reader, name, text)?),
                    "when" => when = Some(text.to_string()),
                    _ => {}
                },
                Statement::Complex { .. } => {}
                Statement::Group { .. } => self.reader.skip_group()?,
            }
        }
        let value = value.ok_or_else(|| self.reader.error("leakage_power has no value"))?;
        match when {
            Some(when) => *sum.conditional.entry(when).or_insert(0.0) += value,
            None => {
                sum.unconditional += value;
                sum.found_unconditional = true;
            }
        }
        Ok(())
    }

    fn pin(&mut self, args: &[u8], bus: bool) -> Result<PinDraft> {
        let mut draft = PinDraft {
            names: split_args(args),
            ..PinDraft::default()
        };
        if draft.names.is_empty() || draft.names.iter().any(|name| name.is_empty()) {
            return Err(self.reader.error("pin group without a name"));
        }
        let time = self.time()?;
        let cap = self.cap()?;
        loop {
            match self.reader.next()? {
                Statement::End => break,
                Statement::Eof => return Err(self.reader.error("pin group is never closed")),
                Statement::Simple { name, value } => match name {
                    "direction" => match value {
                        "input" => draft.dir = Some(PinDir::Input),
                        "output" => draft.dir = Some(PinDir::Output),
                        "inout" => draft.dir = Some(PinDir::Inout),
                        "internal" => draft.internal = true,
                        _ => return Err(self.reader.error(format!("direction '{}'", value))),
                    },
                    "capacitance" => {
                        draft.cap = Some(parse_number(&self.reader, name, value)? * cap)
                    }
                    "rise_capacitance" => {
                        draft.rise_cap = Some(parse_number(&self.reader, name, value)? * cap)
                    }
                    "fall_capacitance" => {
                        draft.fall_cap = Some(parse_number(&self.reader, name, value)? * cap)
                    }
                    "max_capacitance" => {
                        draft.max_cap = Some(parse_number(&self.reader, name, value)? * cap)
                    }
                    "max_transition" => {
                        draft.max_slew = Some(parse_number(&self.reader, name, value)? * time)
                    }
                    "function" => draft.function = Some(value.to_string()),
                    "clock" => draft.clock = parse_bool(&self.reader, name, value)?,
                    "bus_type" if bus => draft.bus_type = Some(value.to_string()),
                    _ => {}
                },
                Statement::Complex { .. } => {}
                Statement::Group { name, .. } => match name {
                    "timing" => {
                        let arcs = self.timing(&draft.names)?;
                        draft.arcs.extend(arcs);
                    }
                    _ => self.reader.skip_group()?,
                },
            }
        }
        if bus {
            let type_name = draft.bus_type.clone().ok_or_else(|| {
                self.reader
                    .error(format!("bus {} has no bus_type", draft.names[0]))
            })?;
            let &(from, to) = self.bus_types.get(&type_name).ok_or_else(|| {
                self.reader
                    .error(format!("bus type {} is not defined", type_name))
            })?;
            // Bits keep the declared order, which a Verilog concatenation
            // follows from its first element.
            let base = draft.names[0].clone();
            let bits: Vec<i64> = if from >= to {
                (to..=from).rev().collect()
            } else {
                (from..=to).collect()
            };
            draft.names = bits
                .iter()
                .map(|bit| format!("{}[{}]", base, bit))
                .collect();
        }
        Ok(draft)
    }

    fn add_pins(&self, cell: &mut ParsedCell, draft: PinDraft) -> Result<()> {
        if draft.internal {
            return Ok(());
        }
        let dir = draft.dir.ok_or_else(|| {
            self.reader.error(format!(
                "pin {} of cell {} has no direction",
                draft.names[0], cell.name
            ))
        })?;
        let cap = draft.cap.unwrap_or_else(|| {
            draft
                .rise_cap
                .unwrap_or(0.0)
                .max(draft.fall_cap.unwrap_or(0.0))
        });
        for name in &draft.names {
            if cell.pins.iter().any(|pin| &pin.name == name) {
                return Err(self.reader.error(format!(
                    "pin {} of cell {} is defined twice",
                    name, cell.name
                )));
            }
            cell.pins.push(LibPin {
                name: name.clone(),
                dir,
                cap,
                max_cap: draft.max_cap,
                max_slew: draft.max_slew,
                function: draft.function.clone(),
                is_clock: draft.clock,
            });
            for arc in &draft.arcs {
                let mut arc = arc.clone();
                arc.to = name.clone();
                cell.arcs.push(arc);
            }
        }
        Ok(())
    }

    fn timing(&mut self, pins: &[String]) -> Result<Vec<Arc>> {
        let line = self.reader.line;
        let mut related = Vec::new();
        let mut kind = ArcKind::Combinational;
        let mut sense = Sense::NonUnate;
        let mut tables: [Option<Table>; 4] = [None, None, None, None];
        let mut constraints: [Option<Table>; 2] = [None, None];
        loop {
            match self.reader.next()? {
                Statement::End => break,
                Statement::Eof => return Err(self.reader.error("timing group is never closed")),
                Statement::Simple { name, value } => match name {
                    "related_pin" => {
                        related = value.split_whitespace().map(str::to_string).collect()
                    }
                    "timing_type" => {
                        kind = match value {
                            "combinational" | "combinational_rise" | "combinational_fall" => {
                                ArcKind::Combinational
                            }
                            "rising_edge" | "falling_edge" => ArcKind::ClockToOutput,
                            "setup_rising" | "setup_falling" => ArcKind::Setup,
                            "hold_rising" | "hold_falling" => ArcKind::Hold,
                            _ => ArcKind::Other,
                        }
                    }
                    "timing_sense" => {
                        sense = match value {
                            "positive_unate" => Sense::Positive,
                            "negative_unate" => Sense::Negative,
                            _ => Sense::NonUnate,
                        }
                    }
                    _ => {}
                },
                Statement::Complex { .. } => {}
                Statement::Group { name, args } => {
                    let slot = match name {
                        "cell_rise" => Some(0),
                        "cell_fall" => Some(1),
                        "rise_transition" => Some(2),
                        "fall_transition" => Some(3),
                        "rise_constraint" => Some(4),
                        "fall_constraint" => Some(5),
                        _ => None,
                    };
                    match slot {
                        Some(slot) => {
                            let table = self.table(args)?;
                            if slot < 4 {
                                tables[slot] = Some(table);
                            } else {
                                constraints[slot - 4] = Some(table);
                            }
                        }
                        None => self.reader.skip_group()?,
                    }
                }
            }
        }
        if related.is_empty() {
            return Err(Failure::input(format!(
                "{}:{}: timing group of pin {} has no related_pin",
                self.reader.file, line, pins[0]
            )));
        }
        let [rise_delay, fall_delay, rise_slew, fall_slew] = tables;
        let (rise_delay, fall_delay) = match kind {
            ArcKind::Setup | ArcKind::Hold | ArcKind::Other
                if rise_delay.is_none() && fall_delay.is_none() =>
            {
                let [rise, fall] = constraints;
                (rise, fall)
            }
            _ => (rise_delay, fall_delay),
        };
        let arcs = related
            .into_iter()
            .map(|from| Arc {
                from,
                to: String::new(),
                kind,
                sense,
                rise_delay: rise_delay.clone().unwrap_or_default(),
                fall_delay: fall_delay.clone().unwrap_or_default(),
                rise_slew: rise_slew.clone().unwrap_or_default(),
                fall_slew: fall_slew.clone().unwrap_or_default(),
            })
            .collect();
        Ok(arcs)
    }

    fn table(&mut self, args: &[u8]) -> Result<Table> {
        let line = self.reader.line;
        let template_name = split_args(args).into_iter().next().unwrap_or_default();
        let template = if template_name == "scalar" {
            Template::default()
        } else {
            self.templates.get(&template_name).cloned().ok_or_else(|| {
                self.reader.error(format!(
                    "table template {} is not a timing template",
                    template_name
                ))
            })?
        };
        let mut index = template.index.clone();
        index.resize(2, Vec::new());
        let mut values = Vec::new();
        loop {
            match self.reader.next()? {
                Statement::End => break,
                Statement::Eof => return Err(self.reader.error("table is never closed")),
                Statement::Simple { .. } => {}
                Statement::Complex { name, args } => match name {
                    "index_1" | "index_2" => {
                        parse_numbers(&self.reader, args, &mut self.numbers)?;
                        let slot = if name == "index_1" { 0 } else { 1 };
                        index[slot] = self.numbers.clone();
                    }
                    "index_3" => {
                        return Err(self.reader.error("three-axis tables are not supported"))
                    }
                    "values" => {
                        parse_numbers(&self.reader, args, &mut self.numbers)?;
                        values = self.numbers.clone();
                    }
                    _ => {}
                },
                Statement::Group { .. } => self.reader.skip_group()?,
            }
        }
        let error =
            |message: String| Failure::input(format!("{}:{}: {}", self.reader.file, line, message));
        let time = self.time()?;
        let cap = self.cap()?;
        let axes = &template.axes;
        let n1 = if axes.is_empty() { 1 } else { index[0].len() };
        let n2 = if axes.len() < 2 { 1 } else { index[1].len() };
        if values.len() != n1 * n2 || values.is_empty() {
            return Err(error(format!(
                "table has {} values where its indices give {}",
                values.len(),
                n1 * n2
            )));
        }
        for value in &mut values {
            *value *= time;
        }
        let scale = |axis: Axis, numbers: &[f64]| -> Vec<f64> {
            let factor = if axis == Axis::Load { cap } else { time };
            numbers.iter().map(|number| number * factor).collect()
        };
        let table = match axes.as_slice() {
            [] => Table {
                index1: Vec::new(),
                index2: Vec::new(),
                values,
            },
            [Axis::From] => Table {
                index1: scale(Axis::From, &index[0]),
                index2: Vec::new(),
                values,
            },
            [axis] => Table {
                index1: Vec::new(),
                index2: scale(*axis, &index[0]),
                values,
            },
            [Axis::From, second] if *second != Axis::From => Table {
                index1: scale(Axis::From, &index[0]),
                index2: scale(*second, &index[1]),
                values,
            },
            [first, Axis::From] if *first != Axis::From => {
                let mut transposed = vec![0.0; values.len()];
                for row in 0..n1 {
                    for column in 0..n2 {
                        transposed[column * n1 + row] = values[row * n2 + column];
                    }
                }
                Table {
                    index1: scale(Axis::From, &index[1]),
                    index2: scale(*first, &index[0]),
                    values: transposed,
                }
            }
            _ => {
                return Err(error(format!(
                    "template {} has no usable pair of variables",
                    template_name
                )))
            }
        };
        Ok(table)
    }
}

fn read_bytes(path: &Path) -> Result<Vec<u8>> {
    let raw = std::fs::read(path)
        .map_err(|error| Failure::input(format!("{}: {}", path.display(), error)))?;
    if raw.starts_with(&[0x1f, 0x8b]) {
        let mut text = Vec::with_capacity(raw.len() * 6);
        flate2::read::MultiGzDecoder::new(raw.as_slice())
            .read_to_end(&mut text)
            .map_err(|error| Failure::input(format!("{}: {}", path.display(), error)))?;
        Ok(text)
    } else {
        Ok(raw)
    }
}

pub fn parse_text(text: &[u8], file: &str) -> Result<ParsedLibrary> {
    let mut parser = Parser {
        reader: Reader {
            text,
            pos: 0,
            line: 1,
            file,
        },
        units: Units {
            time: None,
            cap: None,
            leakage: None,
        },
        templates: HashMap::new(),
        bus_types: HashMap::new(),
        default_max_transition: None,
        numbers: Vec::new(),
    };
    parser.library()
}

pub fn parse_file(path: &Path) -> Result<(ParsedLibrary, usize)> {
    let text = read_bytes(path)?;
    let parsed = parse_text(&text, &path.display().to_string())?;
    Ok((parsed, text.len()))
}

// ============================================================================
// Names
// ============================================================================

pub fn vt_of(name: &str, suffixes: &[(Vt, String)]) -> Option<Vt> {
    let mut ordered: Vec<&(Vt, String)> = suffixes.iter().collect();
    ordered.sort_by_key(|(_, suffix)| std::cmp::Reverse(suffix.len()));
    ordered
        .into_iter()
        .find(|(_, suffix)| name.ends_with(suffix.as_str()))
        .map(|(vt, _)| *vt)
}

fn strip_vt<'n>(name: &'n str, suffixes: &[(Vt, String)]) -> &'n str {
    let mut ordered: Vec<&(Vt, String)> = suffixes.iter().collect();
    ordered.sort_by_key(|(_, suffix)| std::cmp::Reverse(suffix.len()));
    for (_, suffix) in ordered {
        if let Some(stem) = name.strip_suffix(suffix.as_str()) {
            return stem;
        }
    }
    name
}

// Family and drive come from the cell stem, the master name up to its first
// underscore (BUFx4f from BUFx4f_ASAP7_75t_R). The drive token follows the
// last lowercase 'x' that is followed by a digit or by 'p' and a digit. The
// family is the text before it, and the drive is its leading number with 'p'
// read as a decimal point (x4f -> 4, xp33 -> 0.33, x5p33 -> 5.33,
// x2p67DC -> 2.67). Letters after the number (f, DC) mark variants of one
// drive, which share the family, so BUFx4 and BUFx4f are size siblings.
// Masters that also differ in pins or functions never share a sibling list,
// whatever their names say. A stem without a drive token is its own family.
pub fn family_and_drive(name: &str, suffixes: &[(Vt, String)]) -> (String, f64) {
    let stem = strip_vt(name, suffixes);
    let stem = stem.split('_').next().unwrap_or(stem);
    let bytes = stem.as_bytes();
    let mut found = None;
    for index in (0..bytes.len()).rev() {
        if bytes[index] != b'x' || index == 0 {
            continue;
        }
        let rest = &bytes[index + 1..];
        let leads = match rest {
            [digit, ..] if digit.is_ascii_digit() => true,
            [b'p', digit, ..] if digit.is_ascii_digit() => true,
            _ => false,
        };
        if leads {
            found = Some(index);
            break;
        }
    }
    let Some(index) = found else {
        return (stem.to_string(), 1.0);
    };
    let token: String = stem[index + 1..]
        .chars()
        .take_while(|c| c.is_ascii_digit() || *c == 'p')
        .map(|c| if c == 'p' { '.' } else { c })
        .collect();
    let token = if token.starts_with('.') {
        format!("0{}", token)
    } else {
        token
    };
    let drive = token.parse().unwrap_or(1.0);
    (stem[..index].to_string(), drive)
}

fn normalized_function(function: &str) -> String {
    let mut text: String = function.chars().filter(|c| !c.is_whitespace()).collect();
    while text.starts_with('(') && text.ends_with(')') && balanced(&text[1..text.len() - 1]) {
        text = text[1..text.len() - 1].to_string();
    }
    text
}

fn balanced(text: &str) -> bool {
    let mut depth = 0i32;
    for c in text.chars() {
        match c {
            '(' => depth += 1,
            ')' => {
                depth -= 1;
                if depth < 0 {
                    return false;
                }
            }
            _ => {}
        }
    }
    depth == 0
}

fn classify(cell: &ParsedCell, is_macro: bool) -> CellKind {
    if is_macro {
        return CellKind::Macro;
    }
    if let Some(kind) = cell.sequential {
        return kind;
    }
    if cell.clock_gate {
        return CellKind::ClockGate;
    }
    let inputs: Vec<&LibPin> = cell
        .pins
        .iter()
        .filter(|pin| pin.dir == PinDir::Input)
        .collect();
    let outputs: Vec<&LibPin> = cell
        .pins
        .iter()
        .filter(|pin| pin.dir != PinDir::Input)
        .collect();
    if cell.pins.is_empty() {
        return CellKind::Physical;
    }
    if inputs.is_empty()
        && !outputs.is_empty()
        && outputs.iter().all(|pin| {
            matches!(
                pin.function.as_deref().map(normalized_function).as_deref(),
                Some("0" | "1")
            )
        })
    {
        return CellKind::Tie;
    }
    if inputs.len() == 1 && outputs.len() == 1 && outputs[0].dir == PinDir::Output {
        let input = &inputs[0].name;
        if let Some(function) = &outputs[0].function {
            let function = normalized_function(function);
            if &function == input {
                return CellKind::Buffer;
            }
            let inverted = [
                format!("!{}", input),
                format!("{}'", input),
                format!("!({})", input),
                format!("({})'", input),
            ];
            if inverted.contains(&function) {
                return CellKind::Inverter;
            }
        }
    }
    CellKind::Combinational
}

pub fn glob_match(pattern: &str, text: &str) -> bool {
    let pattern = pattern.as_bytes();
    let text = text.as_bytes();
    let (mut p, mut t) = (0, 0);
    let mut star: Option<(usize, usize)> = None;
    while t < text.len() {
        if p < pattern.len() && (pattern[p] == b'?' || pattern[p] == text[t]) {
            p += 1;
            t += 1;
        } else if p < pattern.len() && pattern[p] == b'*' {
            star = Some((p, t));
            p += 1;
        } else if let Some((star_p, star_t)) = star {
            p = star_p + 1;
            t = star_t + 1;
            star = Some((star_p, star_t + 1));
        } else {
            return false;
        }
    }
    while p < pattern.len() && pattern[p] == b'*' {
        p += 1;
    }
    p == pattern.len()
}

// ============================================================================
// Library assembly
// ============================================================================

type Parsed = Result<(ParsedLibrary, usize)>;

fn parse_all(sources: &[Source], threads: usize) -> Vec<Parsed> {
    let threads = threads.max(1).min(sources.len().max(1));
    let next = std::sync::atomic::AtomicUsize::new(0);
    let results: Vec<std::sync::Mutex<Option<Parsed>>> = sources
        .iter()
        .map(|_| std::sync::Mutex::new(None))
        .collect();
    std::thread::scope(|scope| {
        for _ in 0..threads {
            scope.spawn(|| loop {
                let index = next.fetch_add(1, std::sync::atomic::Ordering::Relaxed);
                if index >= sources.len() {
                    break;
                }
                let result = parse_file(&sources[index].path);
                *results[index].lock().unwrap() = Some(result);
            });
        }
    });
    results
        .into_iter()
        .map(|slot| slot.into_inner().unwrap().unwrap())
        .collect()
}

const ALL_CORNERS: [Corner; 3] = [Corner::Slow, Corner::Fast, Corner::Typical];

fn corner_name(corner: Corner) -> &'static str {
    match corner {
        Corner::Slow => "slow",
        Corner::Fast => "fast",
        Corner::Typical => "typical",
    }
}

pub fn load(sources: &[Source], options: &Options) -> Result<(Library, LoadReport)> {
    let start = Instant::now();
    let mut report = LoadReport::default();
    let parsed = parse_all(sources, options.threads);

    let mut library = Library::default();
    let mut origin: HashMap<(String, &'static str), PathBuf> = HashMap::new();
    let mut macros: Vec<bool> = Vec::new();
    for (source, result) in sources.iter().zip(parsed) {
        let (parsed, bytes) = result?;
        report.bytes += bytes;
        let is_macro = source.corner.is_none();
        if !is_macro
            && source.from_pattern
            && parsed
                .cells
                .iter()
                .all(|cell| vt_of(&cell.name, &options.vt_suffix).is_none())
        {
            report.skipped.push(source.path.clone());
            continue;
        }
        report.files += 1;
        let corners: Vec<Corner> = match source.corner {
            Some(corner) => vec![corner],
            None => ALL_CORNERS.to_vec(),
        };
        for cell in parsed.cells {
            let kind = classify(&cell, is_macro);
            let index = match library.by_name.get(&cell.name) {
                Some(&index) => {
                    if macros[index] != is_macro {
                        return Err(Failure::input(format!(
                            "{}:{}: cell {} is read both as a macro and as a standard cell",
                            source.path.display(),
                            cell.line,
                            cell.name
                        )));
                    }
                    let master = &library.masters[index];
                    if master.kind != kind {
                        return Err(Failure::input(format!(
                            "{}:{}: cell {} is {:?} here and {:?} in another corner",
                            source.path.display(),
                            cell.line,
                            cell.name,
                            kind,
                            master.kind
                        )));
                    }
                    index
                }
                None => {
                    let (family, drive) = family_and_drive(&cell.name, &options.vt_suffix);
                    let vt = if is_macro {
                        None
                    } else {
                        vt_of(&cell.name, &options.vt_suffix)
                    };
                    let dont_use = cell.dont_use
                        || options
                            .dont_use
                            .iter()
                            .any(|pattern| glob_match(pattern, &cell.name));
                    library.masters.push(Master {
                        name: cell.name.clone(),
                        kind,
                        vt,
                        family,
                        drive,
                        area: cell.area,
                        views: HashMap::new(),
                        dont_use,
                    });
                    macros.push(is_macro);
                    let index = library.masters.len() - 1;
                    library.by_name.insert(cell.name.clone(), index);
                    index
                }
            };
            for &corner in &corners {
                let key = (cell.name.clone(), corner_name(corner));
                if let Some(first) = origin.get(&key) {
                    return Err(Failure::input(format!(
                        "{}:{}: cell {} at the {} corner is already read from {}",
                        source.path.display(),
                        cell.line,
                        cell.name,
                        corner_name(corner),
                        first.display()
                    )));
                }
                origin.insert(key, source.path.clone());
                let master = &mut library.masters[index];
                if let Some(other) = master.views.values().next() {
                    let mut theirs: Vec<&str> =
                        other.pins.iter().map(|pin| pin.name.as_str()).collect();
                    let mut ours: Vec<&str> =
                        cell.pins.iter().map(|pin| pin.name.as_str()).collect();
                    theirs.sort_unstable();
                    ours.sort_unstable();
                    if theirs != ours {
                        return Err(Failure::input(format!(
                            "{}:{}: cell {} has other pins than at another corner",
                            source.path.display(),
                            cell.line,
                            cell.name
                        )));
                    }
                }
                master.views.insert(
                    corner,
                    MasterView {
                        pins: cell.pins.clone(),
                        arcs: cell.arcs.clone(),
                        leakage: cell.leakage,
                    },
                );
            }
        }
    }

    // every standard cell at every required corner
    let mut missing = Vec::new();
    for (index, master) in library.masters.iter().enumerate() {
        if macros[index] {
            continue;
        }
        for corner in &options.require {
            if !master.views.contains_key(corner) {
                missing.push(format!("{} ({})", master.name, corner_name(*corner)));
            }
        }
    }
    if !missing.is_empty() {
        let shown: Vec<&str> = missing.iter().take(5).map(String::as_str).collect();
        return Err(Failure::input(format!(
            "{} standard cells lack a corner's Liberty view: {}{}",
            missing.len(),
            shown.join(", "),
            if missing.len() > 5 { ", ..." } else { "" }
        )));
    }

    group_siblings(&mut library, &options.vt_suffix);
    report.seconds = start.elapsed().as_secs_f64();
    Ok((library, report))
}

// Pin names, directions and functions, which size siblings must share.
fn signature(master: &Master) -> String {
    let Some(view) = master.views.values().next() else {
        return String::new();
    };
    let mut pins: Vec<String> = view
        .pins
        .iter()
        .map(|pin| {
            format!(
                "{}:{:?}:{}",
                pin.name,
                pin.dir,
                pin.function
                    .as_deref()
                    .map(normalized_function)
                    .unwrap_or_default()
            )
        })
        .collect();
    pins.sort();
    pins.join(" ")
}

fn group_siblings(library: &mut Library, suffixes: &[(Vt, String)]) {
    // Vt siblings share the stem and the footprint. All ASAP7 rows are one
    // height, so equal area stands for an equal footprint.
    let mut by_stem: HashMap<(String, i64, String), Vec<usize>> = HashMap::new();
    let mut by_family: HashMap<(String, Vt, String), Vec<usize>> = HashMap::new();
    for (index, master) in library.masters.iter().enumerate() {
        let Some(vt) = master.vt else { continue };
        if matches!(master.kind, CellKind::Macro | CellKind::Physical) {
            continue;
        }
        let sig = signature(master);
        let stem = strip_vt(&master.name, suffixes).to_string();
        let area = (master.area * 1e6).round() as i64;
        by_stem
            .entry((stem, area, sig.clone()))
            .or_default()
            .push(index);
        by_family
            .entry((master.family.clone(), vt, sig))
            .or_default()
            .push(index);
    }
    library.vt_siblings.clear();
    library.size_siblings.clear();
    let masters = &library.masters;
    for mut group in by_stem.into_values() {
        group.sort_by_key(|&index| masters[index].vt.map(Vt::rank));
        for &index in &group {
            library.vt_siblings.insert(index, group.clone());
        }
    }
    for mut group in by_family.into_values() {
        group.sort_by(|&a, &b| {
            masters[a]
                .drive
                .total_cmp(&masters[b].drive)
                .then(masters[a].area.total_cmp(&masters[b].area))
                .then(masters[a].name.cmp(&masters[b].name))
        });
        for &index in &group {
            library.size_siblings.insert(index, group.clone());
        }
    }
}

// ============================================================================
// Lookups
// ============================================================================

impl Library {
    pub fn master(&self, name: &str) -> Option<&Master> {
        self.by_name.get(name).map(|&index| &self.masters[index])
    }

    pub fn index(&self, name: &str) -> Option<usize> {
        self.by_name.get(name).copied()
    }

    // Drops the Vt siblings whose LEF width, where known, differs.
    pub fn restrict_footprints(&mut self, widths: &HashMap<String, i64>) {
        let masters = &self.masters;
        for (index, group) in self.vt_siblings.iter_mut() {
            let Some(own) = widths.get(&masters[*index].name) else {
                continue;
            };
            group.retain(|other| {
                widths
                    .get(&masters[*other].name)
                    .is_none_or(|width| width == own)
            });
        }
    }
}

impl Master {
    pub fn view(&self, corner: Corner) -> Option<&MasterView> {
        self.views.get(&corner)
    }

    // TT leakage, which is what the passes count.
    pub fn leakage(&self) -> f64 {
        self.views
            .get(&Corner::Typical)
            .map_or(0.0, |view| view.leakage)
    }
}

impl MasterView {
    pub fn pin(&self, name: &str) -> Option<&LibPin> {
        self.pins.iter().find(|pin| pin.name == name)
    }

    pub fn arcs_to<'v>(&'v self, pin: &'v str) -> impl Iterator<Item = &'v Arc> + 'v {
        self.arcs.iter().filter(move |arc| arc.to == pin)
    }

    pub fn inputs(&self) -> impl Iterator<Item = &LibPin> {
        self.pins.iter().filter(|pin| pin.dir == PinDir::Input)
    }

    pub fn outputs(&self) -> impl Iterator<Item = &LibPin> {
        self.pins.iter().filter(|pin| pin.dir != PinDir::Input)
    }
}

fn segment(index: &[f64], value: f64) -> (usize, f64) {
    if index.len() < 2 {
        return (0, 0.0);
    }
    let mut low = 0;
    while low + 2 < index.len() && value > index[low + 1] {
        low += 1;
    }
    let span = index[low + 1] - index[low];
    let fraction = if span == 0.0 {
        0.0
    } else {
        (value - index[low]) / span
    };
    (low, fraction)
}

impl Table {
    pub fn is_empty(&self) -> bool {
        self.values.is_empty()
    }

    // Bilinear interpolation, extrapolated linearly past the table's edges as
    // the timer does.
    pub fn lookup(&self, slew: f64, load: f64) -> f64 {
        if self.values.is_empty() {
            return 0.0;
        }
        let columns = self.index2.len().max(1);
        let at = |row: usize, column: usize| self.values[row * columns + column];
        let (row, row_fraction) = segment(&self.index1, slew);
        let (column, column_fraction) = segment(&self.index2, load);
        let row_next = if self.index1.len() < 2 { row } else { row + 1 };
        let column_next = if self.index2.len() < 2 {
            column
        } else {
            column + 1
        };
        let low = at(row, column) + (at(row, column_next) - at(row, column)) * column_fraction;
        let high = at(row_next, column)
            + (at(row_next, column_next) - at(row_next, column)) * column_fraction;
        low + (high - low) * row_fraction
    }
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    fn cases() -> PathBuf {
        Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases/liberty")
    }

    fn tiny() -> Library {
        let sources = vec![Source {
            path: cases().join("tiny.lib"),
            corner: Some(Corner::Typical),
            from_pattern: false,
        }];
        let options = Options {
            require: vec![Corner::Typical],
            dont_use: vec!["*x1_*".to_string()],
            ..Options::default()
        };
        load(&sources, &options).unwrap().0
    }

    #[test]
    fn names() {
        let suffixes = Options::default().vt_suffix;
        let cases = [
            ("BUFx4f_ASAP7_75t_R", "BUF", 4.0),
            ("BUFx12f_ASAP7_75t_SL", "BUF", 12.0),
            ("INVxp33_ASAP7_75t_L", "INV", 0.33),
            ("CKINVDCx5p33_ASAP7_75t_R", "CKINVDC", 5.33),
            ("ICGx2p67DC_ASAP7_75t_R", "ICG", 2.67),
            ("DFFHQNV2Xx1_ASAP7_75t_R", "DFFHQNV2X", 1.0),
            ("NAND2xp5_ASAP7_75t_R", "NAND2", 0.5),
            ("A2O1A1Ixp33_ASAP7_75t_SL", "A2O1A1I", 0.33),
            ("fakeram7_256x32", "fakeram7", 1.0),
        ];
        for (name, family, drive) in cases {
            let (found_family, found_drive) = family_and_drive(name, &suffixes);
            assert_eq!(found_family, family, "{}", name);
            assert!((found_drive - drive).abs() < 1e-9, "{}", name);
        }
        assert_eq!(vt_of("INVx2_ASAP7_75t_SL", &suffixes), Some(Vt::Slvt));
        assert_eq!(vt_of("INVx2_ASAP7_75t_L", &suffixes), Some(Vt::Lvt));
        assert_eq!(vt_of("INVx2_ASAP7_75t_SRAM", &suffixes), None);
    }

    #[test]
    fn globs() {
        assert!(glob_match("*x1p*_ASAP7*", "NAND2x1p5_ASAP7_75t_R"));
        assert!(glob_match("SDF*", "SDFHx1_ASAP7_75t_R"));
        assert!(!glob_match("SDF*", "DFFHQNx1_ASAP7_75t_R"));
        assert!(glob_match("B?F*", "BUFx2"));
        assert!(glob_match("*", ""));
    }

    #[test]
    fn units_and_tables() {
        let library = tiny();
        let buffer = library.master("BUFx2_ASAP7_75t_R").unwrap();
        assert_eq!(buffer.kind, CellKind::Buffer);
        assert_eq!(buffer.vt, Some(Vt::Rvt));
        let view = buffer.view(Corner::Typical).unwrap();

        // time in ns, cap in pF, leakage in uW in the file
        let input = view.pin("A").unwrap();
        assert!((input.cap - 0.5).abs() < 1e-9);
        assert_eq!(input.max_slew, Some(320.0));
        let output = view.pin("Y").unwrap();
        assert_eq!(output.max_cap, Some(46.0));
        assert!((view.leakage - 136.5).abs() < 1e-9);

        let arc = view.arcs_to("Y").next().unwrap();
        assert_eq!(arc.from, "A");
        assert_eq!(arc.kind, ArcKind::Combinational);
        assert_eq!(arc.sense, Sense::Positive);
        assert_eq!(arc.rise_delay.index1, vec![10.0, 100.0]);
        assert_eq!(arc.rise_delay.index2, vec![1.0, 10.0]);
        assert!((arc.rise_delay.lookup(10.0, 1.0) - 10.0).abs() < 1e-9);
        assert!((arc.rise_delay.lookup(55.0, 5.5) - 30.0).abs() < 1e-9);

        // the fall table's template is load-first, so it is transposed
        assert_eq!(arc.fall_delay.index1, vec![10.0, 100.0]);
        assert_eq!(arc.fall_delay.index2, vec![1.0, 10.0]);
        assert!((arc.fall_delay.lookup(100.0, 1.0) - 30.0).abs() < 1e-9);
        assert!((arc.fall_delay.lookup(10.0, 10.0) - 20.0).abs() < 1e-9);

        // a one-axis slew table
        assert!(arc.rise_slew.index1.is_empty());
        assert!((arc.rise_slew.lookup(0.0, 5.5) - 15.0).abs() < 1e-9);
    }

    #[test]
    fn kinds() {
        let library = tiny();
        let kind = |name: &str| library.master(name).unwrap().kind;
        assert_eq!(kind("INVx1_ASAP7_75t_R"), CellKind::Inverter);
        assert_eq!(kind("DFFHQNx1_ASAP7_75t_R"), CellKind::Register);
        assert_eq!(kind("DHLx1_ASAP7_75t_R"), CellKind::Latch);
        assert_eq!(kind("ICGx1_ASAP7_75t_R"), CellKind::ClockGate);
        assert_eq!(kind("TIEHIx1_ASAP7_75t_R"), CellKind::Tie);
        assert_eq!(kind("NAND2xp5_ASAP7_75t_R"), CellKind::Combinational);
        assert_eq!(kind("FILLER_ASAP7_75t_R"), CellKind::Physical);

        let flop = library.master("DFFHQNx1_ASAP7_75t_R").unwrap();
        let view = flop.view(Corner::Typical).unwrap();
        assert!(view.pin("CLK").unwrap().is_clock);
        let setup = view
            .arcs_to("D")
            .find(|arc| arc.kind == ArcKind::Setup)
            .unwrap();
        assert_eq!(setup.from, "CLK");
        assert!((setup.rise_delay.lookup(10.0, 10.0) - 5.0).abs() < 1e-9);
        assert!(view
            .arcs_to("QN")
            .any(|arc| arc.kind == ArcKind::ClockToOutput));
        assert!(view.pin("IQ").is_none());
    }

    #[test]
    fn siblings_and_dont_use() {
        let library = tiny();
        let index = |name: &str| library.index(name).unwrap();
        let sizes = &library.size_siblings[&index("BUFx2_ASAP7_75t_R")];
        let names: Vec<&str> = sizes
            .iter()
            .map(|&i| library.masters[i].name.as_str())
            .collect();
        assert_eq!(
            names,
            vec![
                "BUFx2_ASAP7_75t_R",
                "BUFx4_ASAP7_75t_R",
                "BUFx4f_ASAP7_75t_R"
            ]
        );
        let vts = &library.vt_siblings[&index("BUFx2_ASAP7_75t_R")];
        let names: Vec<&str> = vts
            .iter()
            .map(|&i| library.masters[i].name.as_str())
            .collect();
        assert_eq!(names, vec!["BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R"]);
        assert!(library.master("INVx1_ASAP7_75t_R").unwrap().dont_use);
        assert!(!library.master("BUFx2_ASAP7_75t_R").unwrap().dont_use);
    }

    #[test]
    fn bus_of_macro() {
        let sources = vec![Source {
            path: cases().join("macro.lib"),
            corner: None,
            from_pattern: false,
        }];
        let (library, _) = load(&sources, &Options::default()).unwrap();
        let ram = library.master("ram_4x2").unwrap();
        assert_eq!(ram.kind, CellKind::Macro);
        assert_eq!(ram.vt, None);
        for corner in ALL_CORNERS {
            let view = ram.view(corner).unwrap();
            assert!(view.pin("dout[1]").is_some());
            assert!(view.pin("dout[0]").is_some());
            assert!((view.pin("clk").unwrap().cap - 25.0).abs() < 1e-9);
            assert!((view.leakage - 128_900.0).abs() < 1e-6);
        }
    }

    #[test]
    fn errors_name_file_and_line() {
        let text = b"library (x) {\n  time_unit : \"1ps\";\n  capacitive_load_unit (1,ff);\n  cell (A) {\n    pin (Y) {\n      capacitance : abc;\n    }\n  }\n}\n";
        let error = parse_text(text, "bad.lib").unwrap_err();
        assert!(error.message.starts_with("bad.lib:6:"), "{}", error.message);

        let text = b"library (x) {\n  cell (A) {\n  }\n}\n";
        let error = parse_text(text, "early.lib").unwrap_err();
        assert!(error.message.contains("time_unit"), "{}", error.message);

        let text = b"library (x) {\n  time_unit : \"1ps\";\n";
        assert!(parse_text(text, "open.lib").is_err());
    }

    // Reads every ASAP7 NLDM flavor file at three corners and the SRAM view.
    // Run with `cargo test --release -- --ignored asap7` where FLOW_HOME is set.
    #[test]
    #[ignore]
    fn asap7() {
        let home = std::env::var("FLOW_HOME").expect("FLOW_HOME is not set");
        let folder = Path::new(&home).join("platforms/asap7/lib/NLDM");
        let mut sources = Vec::new();
        let mut names: Vec<String> = std::fs::read_dir(&folder)
            .unwrap()
            .map(|entry| entry.unwrap().file_name().to_string_lossy().to_string())
            .collect();
        names.sort();
        for name in names {
            let corner = if name.contains("_SS_") {
                Corner::Slow
            } else if name.contains("_FF_") {
                Corner::Fast
            } else if name.contains("_TT_") {
                Corner::Typical
            } else {
                continue;
            };
            let canonical = std::fs::canonicalize(folder.join(&name)).unwrap();
            if !name.contains("nldm")
                || sources
                    .iter()
                    .any(|source: &Source| source.path == canonical)
            {
                continue;
            }
            sources.push(Source {
                path: canonical,
                corner: Some(corner),
                from_pattern: true,
            });
        }
        sources.push(Source {
            path: folder.join("fakeram7_256x32.lib"),
            corner: None,
            from_pattern: false,
        });
        let (library, report) = load(&sources, &Options::default()).unwrap();
        eprintln!(
            "{} files, {} skipped, {:.0} MB, {} masters, {:.2} s",
            report.files,
            report.skipped.len(),
            report.bytes as f64 / 1e6,
            library.masters.len(),
            report.seconds
        );
        assert_eq!(report.skipped.len(), 15);
        let inverter = |name: &str| library.master(name).unwrap().leakage();
        assert!((inverter("INVx2_ASAP7_75t_R") - 0.102318).abs() < 1e-6);
        assert!((inverter("INVx2_ASAP7_75t_L") - 1.00617).abs() < 1e-6);
        assert!((inverter("INVx2_ASAP7_75t_SL") - 10.2073).abs() < 1e-6);
        let ram = library.master("fakeram7_256x32").unwrap();
        assert_eq!(ram.kind, CellKind::Macro);
        assert!((ram.leakage() - 128_900.0).abs() < 1e-6);
        let buffer = library.index("BUFx4f_ASAP7_75t_SL").unwrap();
        assert_eq!(library.vt_siblings[&buffer].len(), 3);
        for master in &library.masters {
            if master.vt.is_some() && !matches!(master.kind, CellKind::Physical) {
                assert_eq!(
                    library.vt_siblings[&library.index(&master.name).unwrap()].len(),
                    3,
                    "{}",
                    master.name
                );
            }
        }
    }
}
