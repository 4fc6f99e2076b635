// ----------------------------------------------------------------------------
// settings.rs : run settings file reader
// ----------------------------------------------------------------------------

use std::collections::{BTreeSet, HashMap};
use std::path::{Component, Path, PathBuf};

use toml::de::{DeTable, DeValue};
use toml::{Table, Value};

use crate::liberty::{self, glob_match};
use crate::model::{Corner, Scene, Vt};
use crate::{Failure, Result};

// ============================================================================
// Settings
// ============================================================================

#[derive(Clone, Debug, PartialEq)]
pub struct LibertyFile {
    pub path: PathBuf,
    pub from_pattern: bool,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Mode {
    pub name: String,
    pub sdc: PathBuf,
    // Tcl variables set before the SDC is read, in file order
    pub vars: Vec<(String, String)>,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Settings {
    pub file: PathBuf,
    pub hash: String,

    // design
    pub odb: PathBuf,
    pub netlist: PathBuf,
    pub top: Option<String>,

    // corners and modes
    pub slow_liberty: Vec<LibertyFile>,
    pub slow_spef: PathBuf,
    pub fast_liberty: Vec<LibertyFile>,
    pub fast_spef: PathBuf,
    pub typical_liberty: Vec<LibertyFile>,
    pub macro_liberty: Vec<PathBuf>,
    pub modes: Vec<Mode>,

    // timing
    pub derate_cell: f64,
    pub derate_net: f64,
    pub derate_macro: f64,
    pub guard_setup: f64,
    pub guard_hold: f64,
    pub guard_noise: Option<PathBuf>,
    pub guard_endpoint_noise: Option<PathBuf>,
    pub guard_setup_pad: f64,
    // electrical margins (section 13.2)
    pub electrical_noise: Option<PathBuf>,
    pub join_slew: f64,

    // protection and library
    pub protect_instances: Vec<String>,
    pub protect_nets: Vec<String>,
    pub dont_use: Vec<String>,
    pub vt_suffix: Vec<(Vt, String)>,
    pub fill: Vec<String>,
    pub tap: Vec<String>,

    // route and extraction
    pub min_layer: String,
    pub max_layer: String,
    pub route_threads: usize,
    pub clock_min_layer: String,
    pub route_adjustment: f64,
    pub fill_window: f64,
    pub route_hold: String,
    pub route_retries: u32,
    pub repair_passes: u32,
    pub extract_rules: PathBuf,
    pub extract_slow: u32,
    pub extract_fast: u32,

    // run
    pub rounds: u32,
    pub output: PathBuf,
    pub batch: usize,
    pub trees: bool,
    pub round_noise: bool,
    pub resize_floor: f64,
    pub openroad: PathBuf,
    pub timeout: f64,
}

pub const CORNERS: [&str; 2] = ["slow", "fast"];

impl Settings {
    pub fn scenes(&self) -> Vec<Scene> {
        let mut scenes = Vec::new();
        for mode in &self.modes {
            for corner in CORNERS {
                scenes.push(Scene {
                    mode: mode.name.clone(),
                    corner: corner.to_string(),
                });
            }
        }
        scenes
    }

    pub fn mode(&self, name: &str) -> Option<&Mode> {
        self.modes.iter().find(|mode| mode.name == name)
    }

    pub fn liberty_of(&self, corner: &str) -> &[LibertyFile] {
        match corner {
            "slow" => &self.slow_liberty,
            "fast" => &self.fast_liberty,
            _ => &self.typical_liberty,
        }
    }

    pub fn spef_of(&self, corner: &str) -> &Path {
        if corner == "fast" {
            &self.fast_spef
        } else {
            &self.slow_spef
        }
    }

    pub fn liberty_sources(&self) -> Vec<liberty::Source> {
        let mut sources = Vec::new();
        let corners = [
            (Corner::Slow, &self.slow_liberty),
            (Corner::Fast, &self.fast_liberty),
            (Corner::Typical, &self.typical_liberty),
        ];
        for (corner, files) in corners {
            for file in files {
                sources.push(liberty::Source {
                    path: file.path.clone(),
                    corner: Some(corner),
                    from_pattern: file.from_pattern,
                });
            }
        }
        for path in &self.macro_liberty {
            sources.push(liberty::Source {
                path: path.clone(),
                corner: None,
                from_pattern: false,
            });
        }
        sources
    }

    pub fn liberty_options(&self) -> liberty::Options {
        liberty::Options {
            vt_suffix: self.vt_suffix.clone(),
            dont_use: self.dont_use.clone(),
            ..liberty::Options::default()
        }
    }

    pub fn is_fill(&self, master: &str) -> bool {
        self.fill.iter().any(|pattern| glob_match(pattern, master))
    }

    pub fn is_tap(&self, master: &str) -> bool {
        self.tap.iter().any(|pattern| glob_match(pattern, master))
    }

    pub fn instance_protected(&self, name: &str) -> bool {
        self.protect_instances
            .iter()
            .any(|pattern| glob_match(pattern, name))
    }

    pub fn net_protected(&self, name: &str) -> bool {
        self.protect_nets
            .iter()
            .any(|pattern| glob_match(pattern, name))
    }

    // The output folder of a run must not exist, or be empty.
    pub fn check_output(&self) -> Result<()> {
        match std::fs::read_dir(&self.output) {
            Err(_) => Ok(()),
            Ok(mut entries) => {
                if entries.next().is_some() {
                    Err(Failure::input(format!(
                        "{}: run.output {} exists and is not empty",
                        self.file.display(),
                        self.output.display()
                    )))
                } else {
                    Ok(())
                }
            }
        }
    }
}

// ============================================================================
// Reader
// ============================================================================

struct Reader<'a> {
    file: &'a Path,
    folder: PathBuf,
    used: BTreeSet<String>,
    root: &'a Table,
    // file line of every key and list item (mode[0].sdc, protect.nets[2])
    lines: HashMap<String, usize>,
}

impl<'a> Reader<'a> {
    // A key that the file does not hold is placed at its table's line.
    fn line(&self, key: &str) -> Option<usize> {
        let mut key = key;
        loop {
            if let Some(&line) = self.lines.get(key) {
                return Some(line);
            }
            let parent = key.rfind(['.', '['])?;
            key = &key[..parent];
        }
    }

    fn error(&self, key: &str, message: impl AsRef<str>) -> Failure {
        self.error_at(key, key, message)
    }

    // Names `key` at the line of `place`, a list item for one bad entry.
    fn error_at(&self, place: &str, key: &str, message: impl AsRef<str>) -> Failure {
        let at = match self.line(place) {
            Some(line) => format!("{}:{}", self.file.display(), line),
            None => self.file.display().to_string(),
        };
        Failure::input(format!("{}: {} {}", at, key, message.as_ref()))
    }

    fn get(&mut self, key: &str) -> Option<&'a Value> {
        let mut table = self.root;
        let parts: Vec<&str> = key.split('.').collect();
        for (index, part) in parts.iter().enumerate() {
            let value = table.get(*part)?;
            if index + 1 == parts.len() {
                self.used.insert(key.to_string());
                return Some(value);
            }
            table = value.as_table()?;
        }
        None
    }

    fn string(&mut self, key: &str) -> Result<Option<String>> {
        match self.get(key) {
            None => Ok(None),
            Some(Value::String(text)) => Ok(Some(text.clone())),
            Some(_) => Err(self.error(key, "must be a string")),
        }
    }

    fn required_string(&mut self, key: &str) -> Result<String> {
        self.string(key)?
            .ok_or_else(|| self.error(key, "is required"))
    }

    fn strings(&mut self, key: &str) -> Result<Option<Vec<String>>> {
        match self.get(key) {
            None => Ok(None),
            Some(Value::String(text)) => Ok(Some(vec![text.clone()])),
            Some(Value::Array(items)) => {
                let mut list = Vec::new();
                for (index, item) in items.iter().enumerate() {
                    match item {
                        Value::String(text) => list.push(text.clone()),
                        _ => {
                            return Err(self.error_at(
                                &item_key(key, index),
                                key,
                                "must be a list of strings",
                            ))
                        }
                    }
                }
                Ok(Some(list))
            }
            Some(_) => Err(self.error(key, "must be a list of strings")),
        }
    }

    fn number(&mut self, key: &str, default: f64) -> Result<f64> {
        match self.get(key) {
            None => Ok(default),
            Some(Value::Integer(value)) => Ok(*value as f64),
            Some(Value::Float(value)) => Ok(*value),
            Some(_) => Err(self.error(key, "must be a number")),
        }
    }

    fn flag(&mut self, key: &str, default: bool) -> Result<bool> {
        match self.get(key) {
            None => Ok(default),
            Some(Value::Boolean(value)) => Ok(*value),
            Some(_) => Err(self.error(key, "must be true or false")),
        }
    }

    fn count(&mut self, key: &str, default: i64, least: i64) -> Result<i64> {
        let value = match self.get(key) {
            None => default,
            Some(Value::Integer(value)) => *value,
            Some(_) => return Err(self.error(key, "must be a whole number")),
        };
        if value < least {
            return Err(self.error(key, format!("must be at least {} (found {})", least, value)));
        }
        Ok(value)
    }

    fn expand(&self, key: &str, text: &str) -> Result<String> {
        self.expand_at(key, key, text)
    }

    fn expand_at(&self, place: &str, key: &str, text: &str) -> Result<String> {
        let mut out = String::new();
        let mut rest = text;
        while let Some(start) = rest.find('$') {
            out.push_str(&rest[..start]);
            let after = &rest[start + 1..];
            let (name, tail) = if let Some(braced) = after.strip_prefix('{') {
                let end = braced.find('}').ok_or_else(|| {
                    self.error_at(place, key, format!("has an unclosed ${{ in '{}'", text))
                })?;
                (&braced[..end], &braced[end + 1..])
            } else {
                let end = after
                    .find(|c: char| !(c.is_ascii_alphanumeric() || c == '_'))
                    .unwrap_or(after.len());
                (&after[..end], &after[end..])
            };
            if name.is_empty() {
                return Err(self.error_at(place, key, format!("has a bare $ in '{}'", text)));
            }
            let value = std::env::var(name).map_err(|_| {
                self.error_at(place, key, format!("names ${}, which is not set", name))
            })?;
            out.push_str(&value);
            rest = tail;
        }
        out.push_str(rest);
        Ok(out)
    }

    fn resolve(&self, key: &str, text: &str) -> Result<PathBuf> {
        self.resolve_at(key, key, text)
    }

    fn resolve_at(&self, place: &str, key: &str, text: &str) -> Result<PathBuf> {
        let expanded = self.expand_at(place, key, text)?;
        if expanded.is_empty() {
            return Err(self.error_at(place, key, "is an empty path"));
        }
        let path = Path::new(&expanded);
        Ok(if path.is_absolute() {
            path.to_path_buf()
        } else {
            self.folder.join(path)
        })
    }

    fn input(&mut self, key: &str) -> Result<PathBuf> {
        let text = self.required_string(key)?;
        let path = self.resolve(key, &text)?;
        if !path.is_file() {
            return Err(self.error(
                key,
                format!("names {}, which is not a file", path.display()),
            ));
        }
        Ok(path)
    }

    fn inputs(&mut self, key: &str, required: bool) -> Result<Vec<LibertyFile>> {
        let patterns = match self.strings(key)? {
            Some(list) => list,
            None if required => return Err(self.error(key, "is required")),
            None => Vec::new(),
        };
        if required && patterns.is_empty() {
            return Err(self.error(key, "must name at least one file"));
        }
        let mut files: Vec<LibertyFile> = Vec::new();
        for (index, pattern) in patterns.into_iter().enumerate() {
            let item = item_key(key, index);
            let path = self.resolve_at(&item, key, &pattern)?;
            let text = path.to_string_lossy().to_string();
            let from_pattern = text.contains('*') || text.contains('?');
            let matches = if from_pattern {
                let found = expand_glob(&path);
                if found.is_empty() {
                    return Err(self.error_at(
                        &item,
                        key,
                        format!("pattern {} matches no file", text),
                    ));
                }
                found
            } else {
                if !path.is_file() {
                    return Err(self.error_at(
                        &item,
                        key,
                        format!("names {}, which is not a file", text),
                    ));
                }
                vec![path]
            };

            // A link and its target are one file.
            for found in matches {
                let canonical = std::fs::canonicalize(&found).unwrap_or(found);
                if let Some(known) = files.iter_mut().find(|file| file.path == canonical) {
                    known.from_pattern &= from_pattern;
                } else {
                    files.push(LibertyFile {
                        path: canonical,
                        from_pattern,
                    });
                }
            }
        }
        Ok(files)
    }

    fn patterns(&mut self, key: &str, required: bool) -> Result<Vec<String>> {
        match self.strings(key)? {
            Some(list) => {
                if let Some(empty) = list.iter().position(|pattern| pattern.is_empty()) {
                    return Err(self.error_at(
                        &item_key(key, empty),
                        key,
                        "holds an empty pattern",
                    ));
                }
                Ok(list)
            }
            None if required => Err(self.error(key, "is required")),
            None => Ok(Vec::new()),
        }
    }

    // Every key that the file holds must have been read.
    fn unknown_keys(&self) -> Vec<String> {
        let mut unknown = Vec::new();
        collect_keys(self.root, "", &mut |key| {
            if !self.used.contains(key) && !key.starts_with("mode.") && key != "mode" {
                unknown.push(key.to_string());
            }
        });
        unknown
    }
}

fn item_key(key: &str, index: usize) -> String {
    format!("{}[{}]", key, index)
}

// Lines count every line of the file, comments and blank lines included.
fn key_lines(text: &str) -> HashMap<String, usize> {
    let mut lines = HashMap::new();
    let Ok(root) = DeTable::parse(text) else {
        return lines;
    };
    let line_at = |offset: usize| text[..offset.min(text.len())].matches('\n').count() + 1;
    fn walk(
        table: &DeTable,
        prefix: &str,
        line_at: &dyn Fn(usize) -> usize,
        lines: &mut HashMap<String, usize>,
    ) {
        for (name, value) in table.iter() {
            let key = if prefix.is_empty() {
                name.get_ref().to_string()
            } else {
                format!("{}.{}", prefix, name.get_ref())
            };
            lines
                .entry(key.clone())
                .or_insert(line_at(name.span().start));
            visit_value(value.get_ref(), &key, line_at, lines);
        }
    }
    fn visit_value(
        value: &DeValue,
        key: &str,
        line_at: &dyn Fn(usize) -> usize,
        lines: &mut HashMap<String, usize>,
    ) {
        match value {
            DeValue::Table(inner) => walk(inner, key, line_at, lines),
            DeValue::Array(items) => {
                for (index, item) in items.iter().enumerate() {
                    let item_name = item_key(key, index);
                    lines
                        .entry(item_name.clone())
                        .or_insert(line_at(item.span().start));
                    visit_value(item.get_ref(), &item_name, line_at, lines);
                }
            }
            _ => {}
        }
    }
    walk(root.get_ref(), "", &line_at, &mut lines);
    lines
}

fn collect_keys(table: &Table, prefix: &str, visit: &mut dyn FnMut(&str)) {
    for (name, value) in table {
        let key = if prefix.is_empty() {
            name.clone()
        } else {
            format!("{}.{}", prefix, name)
        };
        match value {
            Value::Table(inner) if key != "library.vt_suffix" => collect_keys(inner, &key, visit),
            _ => visit(&key),
        }
    }
}

// Wildcards may stand in any component of the path.
pub fn expand_glob(pattern: &Path) -> Vec<PathBuf> {
    let mut current = vec![PathBuf::new()];
    for component in pattern.components() {
        let part = component.as_os_str().to_string_lossy().to_string();
        let wild =
            matches!(component, Component::Normal(_)) && (part.contains('*') || part.contains('?'));
        let mut next = Vec::new();
        for base in &current {
            if !wild {
                next.push(base.join(component.as_os_str()));
                continue;
            }
            let folder = if base.as_os_str().is_empty() {
                PathBuf::from(".")
            } else {
                base.clone()
            };
            let Ok(entries) = std::fs::read_dir(&folder) else {
                continue;
            };
            let mut names: Vec<String> = entries
                .filter_map(|entry| entry.ok())
                .map(|entry| entry.file_name().to_string_lossy().to_string())
                .filter(|name| !name.starts_with('.') || part.starts_with('.'))
                .filter(|name| glob_match(&part, name))
                .collect();
            names.sort();
            for name in names {
                next.push(base.join(name));
            }
        }
        current = next;
    }
    current.retain(|path| path.is_file());
    current
}

fn check_fraction(reader: &Reader, key: &str, value: f64) -> Result<f64> {
    if !(0.0..1.0).contains(&value) {
        return Err(reader.error(
            key,
            format!(
                "must be a fraction of at least 0 and below 1 (found {})",
                value
            ),
        ));
    }
    Ok(value)
}

fn check_name(reader: &Reader, key: &str, name: &str) -> Result<()> {
    let valid = !name.is_empty()
        && name
            .chars()
            .all(|c| c.is_ascii_alphanumeric() || c == '_' || c == '-');
    if !valid {
        return Err(reader.error(
            key,
            format!("'{}' must be letters, digits, '_' or '-'", name),
        ));
    }
    Ok(())
}

// The workers receive file lists as Tcl lists, so paths must be plain words.
fn check_word(reader: &Reader, key: &str, path: &Path) -> Result<()> {
    let text = path.to_string_lossy();
    if text
        .chars()
        .any(|c| c.is_whitespace() || matches!(c, '{' | '}' | '"' | '\\' | '[' | ']' | '$'))
    {
        return Err(reader.error(
            key,
            format!("path {} holds a blank or a Tcl special character", text),
        ));
    }
    Ok(())
}

pub fn read(file: &Path) -> Result<Settings> {
    let bytes = std::fs::read(file)
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
    parse(&bytes, file)
}

// reclaim noise writes the files that guard.endpoint_noise and
// electrical.noise name, so it reads the settings without them.
pub fn read_for_noise(file: &Path) -> Result<Settings> {
    let bytes = std::fs::read(file)
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
    parse_with(&bytes, file, false)
}

pub fn parse(bytes: &[u8], file: &Path) -> Result<Settings> {
    parse_with(bytes, file, true)
}

// A noise.json named by a key, checked as the run will read it; `read`
// false leaves the key unread for the command that writes the file.
fn noise_file(reader: &mut Reader, key: &str, read: bool) -> Result<Option<PathBuf>> {
    let text = match reader.string(key)? {
        Some(text) if !text.is_empty() && read => text,
        _ => return Ok(None),
    };
    let path = reader.resolve(key, &text)?;
    if !path.is_file() {
        return Err(reader.error(key, format!("names {}, which is not a file", path.display())));
    }
    if let Err(failure) = crate::summary::read_noise(&path) {
        return Err(reader.error(
            key,
            format!("does not read as a noise file: {}", failure.message),
        ));
    }
    Ok(Some(path))
}

fn parse_with(bytes: &[u8], file: &Path, endpoint_noise: bool) -> Result<Settings> {
    let text = std::str::from_utf8(bytes)
        .map_err(|_| Failure::input(format!("{}: not UTF-8 text", file.display())))?;
    let root: Table = toml::from_str(text).map_err(|error| {
        Failure::input(format!(
            "{}: {}",
            file.display(),
            error.to_string().trim_end()
        ))
    })?;
    let folder = file
        .parent()
        .map(|parent| {
            if parent.as_os_str().is_empty() {
                PathBuf::from(".")
            } else {
                parent.to_path_buf()
            }
        })
        .unwrap_or_else(|| PathBuf::from("."));
    let folder = std::fs::canonicalize(&folder).unwrap_or(folder);
    let mut reader = Reader {
        file,
        folder,
        used: BTreeSet::new(),
        root: &root,
        lines: key_lines(text),
    };

    // design
    let odb = reader.input("design.odb")?;
    let netlist = reader.input("design.netlist")?;
    let top = reader.string("design.top")?;
    if let Some(top) = &top {
        if top.is_empty() {
            return Err(reader.error("design.top", "is empty"));
        }
    }

    // corners
    let slow_liberty = reader.inputs("corner.slow.liberty", true)?;
    let slow_spef = reader.input("corner.slow.spef")?;
    let fast_liberty = reader.inputs("corner.fast.liberty", true)?;
    let fast_spef = reader.input("corner.fast.spef")?;
    let typical_liberty = reader.inputs("corner.typical.liberty", true)?;
    let macro_liberty: Vec<PathBuf> = reader
        .inputs("macro.liberty", false)?
        .into_iter()
        .map(|file| file.path)
        .collect();
    for (key, list) in [
        ("corner.slow.liberty", &slow_liberty),
        ("corner.fast.liberty", &fast_liberty),
        ("corner.typical.liberty", &typical_liberty),
    ] {
        for file in list {
            check_word(&reader, key, &file.path)?;
            if macro_liberty.contains(&file.path) {
                return Err(reader.error(
                    key,
                    format!("and macro.liberty both name {}", file.path.display()),
                ));
            }
        }
    }
    for path in &macro_liberty {
        check_word(&reader, "macro.liberty", path)?;
    }

    // modes
    let mut modes = Vec::new();
    match root.get("mode") {
        None => return Err(reader.error("mode", "is required (one [[mode]] table a mode)")),
        Some(Value::Array(items)) => {
            for (index, item) in items.iter().enumerate() {
                let key = format!("mode[{}]", index);
                let Value::Table(table) = item else {
                    return Err(reader.error(&key, "must be a table"));
                };
                for name in table.keys() {
                    if name != "name" && name != "sdc" && name != "vars" {
                        return Err(
                            reader.error(&format!("{}.{}", key, name), "is not a known key")
                        );
                    }
                }
                let name = match table.get("name") {
                    Some(Value::String(name)) => name.clone(),
                    Some(_) => {
                        return Err(reader.error(&format!("{}.name", key), "must be a string"))
                    }
                    None => return Err(reader.error(&format!("{}.name", key), "is required")),
                };
                check_name(&reader, &format!("{}.name", key), &name)?;
                let sdc = match table.get("sdc") {
                    Some(Value::String(sdc)) => reader.resolve(&format!("{}.sdc", key), sdc)?,
                    Some(_) => {
                        return Err(reader.error(&format!("{}.sdc", key), "must be a string"))
                    }
                    None => return Err(reader.error(&format!("{}.sdc", key), "is required")),
                };
                if !sdc.is_file() {
                    return Err(reader.error(
                        &format!("{}.sdc", key),
                        format!("names {}, which is not a file", sdc.display()),
                    ));
                }
                let mut vars = Vec::new();
                match table.get("vars") {
                    None => {}
                    Some(Value::Table(entries)) => {
                        for (var, value) in entries {
                            let var_key = format!("{}.vars.{}", key, var);
                            if var.is_empty()
                                || !var.chars().all(|c| c.is_ascii_alphanumeric() || c == '_')
                            {
                                return Err(reader.error(&var_key, "is not a plain Tcl variable name"));
                            }
                            let text = match value {
                                Value::String(text) => text.clone(),
                                Value::Integer(number) => number.to_string(),
                                Value::Float(number) => number.to_string(),
                                Value::Boolean(flag) => (if *flag { "1" } else { "0" }).to_string(),
                                _ => {
                                    return Err(reader.error(
                                        &var_key,
                                        "must be a string, a number or a boolean",
                                    ))
                                }
                            };
                            if text.contains(['{', '}', '\\']) {
                                return Err(reader.error(&var_key, "may not hold braces or backslashes"));
                            }
                            vars.push((var.clone(), text));
                        }
                    }
                    Some(_) => {
                        return Err(reader.error(&format!("{}.vars", key), "must be a table"))
                    }
                }
                if modes.iter().any(|mode: &Mode| mode.name == name) {
                    return Err(reader.error(
                        &format!("{}.name", key),
                        format!("'{}' is named twice", name),
                    ));
                }
                modes.push(Mode { name, sdc, vars });
            }
            if modes.is_empty() {
                return Err(reader.error("mode", "must hold at least one mode"));
            }
        }
        Some(_) => return Err(reader.error("mode", "must be an array of tables ([[mode]])")),
    }

    // derates and guards
    let derate_cell = reader.number("derate.cell", 0.05)?;
    let derate_cell = check_fraction(&reader, "derate.cell", derate_cell)?;
    let derate_net = reader.number("derate.net", 0.05)?;
    let derate_net = check_fraction(&reader, "derate.net", derate_net)?;
    let derate_macro = reader.number("derate.macro", 0.10)?;
    let derate_macro = check_fraction(&reader, "derate.macro", derate_macro)?;
    let guard_setup = reader.number("guard.setup", 10.0)?;
    let guard_hold = reader.number("guard.hold", 5.0)?;
    let guard_setup_pad = reader.number("guard.setup_pad", 0.0)?;
    for (key, value) in [
        ("guard.setup", guard_setup),
        ("guard.hold", guard_hold),
        ("guard.setup_pad", guard_setup_pad),
    ] {
        if value.is_nan() || value < 0.0 {
            return Err(reader.error(key, format!("must not be negative (found {})", value)));
        }
    }
    let guard_noise = noise_file(&mut reader, "guard.noise", true)?;
    let electrical_noise = noise_file(&mut reader, "electrical.noise", endpoint_noise)?;
    let join_slew = reader.number("electrical.join_slew", 0.35)?;
    if join_slew.is_nan() || !(0.0..=1.0).contains(&join_slew) {
        return Err(reader.error(
            "electrical.join_slew",
            format!("must be a fraction from 0 to 1 (found {})", join_slew),
        ));
    }
    let guard_endpoint_noise = match reader.string("guard.endpoint_noise")? {
        None => None,
        Some(text) if text.is_empty() || !endpoint_noise => None,
        Some(text) => {
            let path = reader.resolve("guard.endpoint_noise", &text)?;
            let read = std::fs::read_to_string(&path)
                .map_err(|error| error.to_string())
                .and_then(|body| crate::floors::EndpointNoise::parse(&body));
            if let Err(message) = read {
                return Err(reader.error(
                    "guard.endpoint_noise",
                    format!("{} does not read as an endpoint noise file: {}", path.display(), message),
                ));
            }
            Some(path)
        }
    };

    // protection and library
    let protect_instances = reader.patterns("protect.instances", false)?;
    let protect_nets = reader.patterns("protect.nets", false)?;
    let dont_use = reader.patterns("protect.dont_use", false)?;
    let vt_suffix = match reader.get("library.vt_suffix") {
        None => liberty::Options::default().vt_suffix,
        Some(Value::Table(table)) => {
            let mut list = Vec::new();
            for (flavor, value) in table {
                let key = format!("library.vt_suffix.{}", flavor);
                let vt = match flavor.as_str() {
                    "R" => Vt::Rvt,
                    "L" => Vt::Lvt,
                    "SL" => Vt::Slvt,
                    _ => return Err(reader.error(&key, "is not a Vt flavor (R, L or SL)")),
                };
                match value {
                    Value::String(suffix) if !suffix.is_empty() => list.push((vt, suffix.clone())),
                    _ => return Err(reader.error(&key, "must be a non-empty string")),
                }
            }
            if list.is_empty() {
                return Err(reader.error("library.vt_suffix", "names no flavor"));
            }
            for (index, (_, suffix)) in list.iter().enumerate() {
                if list[..index].iter().any(|(_, other)| other == suffix) {
                    return Err(reader.error(
                        "library.vt_suffix",
                        format!("gives suffix '{}' to two flavors", suffix),
                    ));
                }
            }
            list
        }
        Some(_) => return Err(reader.error("library.vt_suffix", "must be a table")),
    };
    let fill = reader.patterns("library.fill", true)?;
    let tap = reader.patterns("library.tap", true)?;

    // route and extraction
    let min_layer = reader
        .string("route.min_layer")?
        .unwrap_or_else(|| "M2".to_string());
    let max_layer = reader
        .string("route.max_layer")?
        .unwrap_or_else(|| "M7".to_string());
    for (key, layer) in [
        ("route.min_layer", &min_layer),
        ("route.max_layer", &max_layer),
    ] {
        check_name(&reader, key, layer)?;
    }
    if let (Some(low), Some(high)) = (layer_number(&min_layer), layer_number(&max_layer)) {
        if low > high {
            return Err(reader.error(
                "route.min_layer",
                format!("{} is above route.max_layer {}", min_layer, max_layer),
            ));
        }
    }
    let processors = std::thread::available_parallelism()
        .map(|count| count.get())
        .unwrap_or(1) as i64;
    let route_threads = reader.count("route.threads", processors, 1)? as usize;
    let route_hold = reader
        .string("route.hold")?
        .unwrap_or_else(|| "protected".to_string());
    if !["protected", "all", "none"].contains(&route_hold.as_str()) {
        return Err(reader.error(
            "route.hold",
            format!("{} is not protected, all or none", route_hold),
        ));
    }
    let route_retries = reader.count("route.retries", 3, 0)? as u32;
    let repair_passes = reader.count("route.repair_passes", 2, 0)? as u32;
    let clock_min_layer = reader
        .string("route.clock_min_layer")?
        .unwrap_or_else(|| min_layer.clone());
    check_name(&reader, "route.clock_min_layer", &clock_min_layer)?;
    let route_adjustment = reader.number("route.adjustment", 0.0)?;
    if !(0.0..1.0).contains(&route_adjustment) {
        return Err(reader.error(
            "route.adjustment",
            format!("must be at least 0 and below 1 (found {})", route_adjustment),
        ));
    }
    let fill_window = reader.number("route.fill_window", 3.0)?;
    if fill_window.is_nan() || fill_window < 0.0 {
        return Err(reader.error(
            "route.fill_window",
            format!("must not be negative (found {})", fill_window),
        ));
    }
    let extract_rules = reader.input("extract.rules")?;
    let extract_slow = reader.count("extract.corner.slow", 0, 0)? as u32;
    let extract_fast = reader.count("extract.corner.fast", 0, 0)? as u32;

    // run
    let rounds = reader.count("run.rounds", 3, 1)? as u32;
    let output_text = reader.required_string("run.output")?;
    let output = reader.resolve("run.output", &output_text)?;
    let batch = reader.count("run.batch", 200, 1)? as usize;
    let trees = reader.flag("run.trees", true)?;
    let round_noise = reader.flag("run.round_noise", false)?;
    let resize_floor = reader.number("options.resize_floor", 0.0)?;
    if resize_floor.is_nan() || resize_floor < 0.0 {
        return Err(reader.error(
            "options.resize_floor",
            format!("must be 0 or more (found {})", resize_floor),
        ));
    }
    let openroad_text = reader
        .string("run.openroad")?
        .unwrap_or_else(|| "openroad".to_string());
    let openroad_expanded = reader.expand("run.openroad", &openroad_text)?;
    let openroad = if openroad_expanded.contains('/') {
        reader.resolve("run.openroad", &openroad_text)?
    } else {
        PathBuf::from(openroad_expanded)
    };
    let timeout = reader.number("run.timeout", 3600.0)?;
    if timeout.is_nan() || timeout <= 0.0 {
        return Err(reader.error(
            "run.timeout",
            format!("must be above 0 (found {})", timeout),
        ));
    }
    for (key, path) in [
        ("design.odb", &odb),
        ("corner.slow.spef", &slow_spef),
        ("corner.fast.spef", &fast_spef),
    ] {
        check_word(&reader, key, path)?;
    }
    for (index, mode) in modes.iter().enumerate() {
        check_word(&reader, &format!("mode[{}].sdc", index), &mode.sdc)?;
    }
    check_word(&reader, "run.output", &output)?;

    let unknown = reader.unknown_keys();
    if let Some(first) = unknown.first() {
        return Err(reader.error(first, "is not a known key"));
    }

    Ok(Settings {
        file: file.to_path_buf(),
        hash: crate::changes::sha256_hex(bytes),
        odb,
        netlist,
        top,
        slow_liberty,
        slow_spef,
        fast_liberty,
        fast_spef,
        typical_liberty,
        macro_liberty,
        modes,
        derate_cell,
        derate_net,
        derate_macro,
        guard_setup,
        guard_hold,
        guard_noise,
        guard_endpoint_noise,
        guard_setup_pad,
        electrical_noise,
        join_slew,
        protect_instances,
        protect_nets,
        dont_use,
        vt_suffix,
        fill,
        tap,
        min_layer,
        clock_min_layer,
        route_adjustment,
        fill_window,
        max_layer,
        route_threads,
        route_hold,
        route_retries,
        repair_passes,
        extract_rules,
        extract_slow,
        extract_fast,
        rounds,
        output,
        batch,
        trees,
        round_noise,
        resize_floor,
        openroad,
        timeout,
    })
}

fn layer_number(name: &str) -> Option<u32> {
    name.strip_prefix('M').and_then(|rest| rest.parse().ok())
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    struct Folder(PathBuf);

    impl Drop for Folder {
        fn drop(&mut self) {
            let _ = std::fs::remove_dir_all(&self.0);
        }
    }

    fn folder(tag: &str) -> Folder {
        let path =
            std::env::temp_dir().join(format!("reclaim-settings-{}-{}", tag, std::process::id()));
        let _ = std::fs::remove_dir_all(&path);
        std::fs::create_dir_all(path.join("lib")).unwrap();
        for name in [
            "start.odb",
            "start.v",
            "slow.spef",
            "fast.spef",
            "func.sdc",
            "test.sdc",
            "rcx.rules",
            "lib/cells_R_SS.lib",
            "lib/cells_L_SS.lib",
            "lib/cells_R_FF.lib",
            "lib/cells_R_TT.lib",
            "lib/cells_SRAM_SS.lib",
            "lib/ram.lib",
        ] {
            std::fs::write(path.join(name), "").unwrap();
        }
        Folder(path)
    }

    const BASE: &str = r#"
[design]
odb = "start.odb"
netlist = "start.v"

[corner.slow]
liberty = ["lib/cells_*_SS.lib"]
spef = "slow.spef"

[corner.fast]
liberty = ["lib/cells_R_FF.lib"]
spef = "fast.spef"

[corner.typical]
liberty = ["${RECLAIM_TEST_LIB}/tiny.lib"]

[macro]
liberty = ["lib/ram.lib"]

[[mode]]
name = "func"
sdc = "func.sdc"

[[mode]]
name = "test"
sdc = "test.sdc"

[library]
fill = ["FILLER*"]
tap = ["TAPCELL*"]

[extract]
rules = "rcx.rules"

[run]
output = "out"
"#;

    fn parse_with(folder: &Folder, text: &str) -> Result<Settings> {
        // One value for every test, since they run side by side.
        std::env::set_var(
            "RECLAIM_TEST_LIB",
            Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases/liberty"),
        );
        let file = folder.0.join("settings.toml");
        std::fs::write(&file, text).unwrap();
        read(&file)
    }

    #[test]
    fn defaults_and_paths() {
        let folder = folder("defaults");
        let settings = parse_with(&folder, BASE).unwrap();
        let root = std::fs::canonicalize(&folder.0).unwrap();
        assert_eq!(settings.odb, root.join("start.odb"));
        assert_eq!(settings.slow_liberty.len(), 3);
        assert!(settings.slow_liberty.iter().all(|file| file.from_pattern));
        assert!(!settings.typical_liberty[0].from_pattern);
        assert_eq!(settings.derate_cell, 0.05);
        assert_eq!(settings.derate_macro, 0.10);
        assert_eq!(settings.guard_setup, 10.0);
        assert_eq!(settings.guard_hold, 5.0);
        assert_eq!(settings.guard_noise, None);
        assert_eq!(settings.guard_setup_pad, 0.0);
        assert_eq!(settings.min_layer, "M2");
        assert_eq!(settings.max_layer, "M7");
        assert_eq!(settings.rounds, 3);
        assert_eq!(settings.batch, 200);
        assert!(settings.trees);
        assert_eq!(settings.openroad, PathBuf::from("openroad"));
        assert_eq!(settings.timeout, 3600.0);
        assert_eq!(settings.vt_suffix.len(), 3);
        assert_eq!(settings.output, root.join("out"));
        assert_eq!(settings.hash.len(), 64);
        let names: Vec<String> = settings.scenes().iter().map(Scene::name).collect();
        assert_eq!(
            names,
            vec!["func/slow", "func/fast", "test/slow", "test/fast"]
        );
        assert!(settings.is_fill("FILLERxp5_ASAP7_75t_R"));
    }

    #[test]
    fn errors_name_the_key() {
        let folder = folder("errors");
        let cases = [
            ("[guard]\nsetpu = 3\n", "guard.setpu is not a known key"),
            ("[derate]\ncell = 5\n", "derate.cell must be a fraction"),
            ("[run.extra]\nx = 1\n", "run.extra.x is not a known key"),
            (
                "[library.vt_suffix]\nHVT = \"_H\"\n",
                "library.vt_suffix.HVT is not a Vt flavor",
            ),
        ];
        for (extra, expected) in cases {
            let error = parse_with(&folder, &format!("{}{}", BASE, extra)).unwrap_err();
            assert!(error.message.contains(expected), "{}", error.message);
            assert!(error.message.contains("settings.toml"), "{}", error.message);
        }
        let text = format!("{}[guard]\n# noise measured later\n\nsetpu = 3\n", BASE);
        let line = text
            .lines()
            .position(|line| line.starts_with("setpu"))
            .unwrap()
            + 1;
        let error = parse_with(&folder, &text).unwrap_err();
        assert!(
            error
                .message
                .contains(&format!("settings.toml:{}: guard.setpu", line)),
            "{}",
            error.message
        );
        let missing = BASE.replace("rules = \"rcx.rules\"", "");
        let error = parse_with(&folder, &missing).unwrap_err();
        assert!(
            error.message.contains("extract.rules is required"),
            "{}",
            error.message
        );
        let unmatched = BASE.replace("cells_R_FF", "cells_Q_*");
        let error = parse_with(&folder, &unmatched).unwrap_err();
        assert!(
            error.message.contains("matches no file"),
            "{}",
            error.message
        );
        let unset = BASE.replace("${RECLAIM_TEST_LIB}", "$RECLAIM_NOT_SET_ANYWHERE");
        let error = parse_with(&folder, &unset).unwrap_err();
        assert!(
            error.message.contains("RECLAIM_NOT_SET_ANYWHERE"),
            "{}",
            error.message
        );
        let twice = BASE.replace("name = \"test\"", "name = \"func\"");
        let error = parse_with(&folder, &twice).unwrap_err();
        assert!(error.message.contains("named twice"), "{}", error.message);
        let error = parse_with(&folder, &format!("{}trees = 1\n", BASE)).unwrap_err();
        assert!(
            error.message.contains("run.trees must be true or false"),
            "{}",
            error.message
        );
        let error = parse_with(&folder, &format!("{}rounds = 0\n", BASE)).unwrap_err();
        assert!(
            error.message.contains("run.rounds must be at least 1"),
            "{}",
            error.message
        );
    }

    #[test]
    fn overrides() {
        let folder = folder("overrides");
        let text = format!(
            "{}\n[route]\nthreads = 4\nmin_layer = \"M3\"\n[guard]\nsetup = 12.5\n[protect]\ndont_use = [\"*x1p*\"]\n",
            BASE.replace("[library]", "[library]\nvt_suffix = { R = \"_R\", L = \"_L\" }")
        );
        let settings = parse_with(&folder, &text).unwrap();
        assert_eq!(settings.route_threads, 4);
        assert_eq!(settings.min_layer, "M3");
        assert_eq!(settings.guard_setup, 12.5);
        assert_eq!(settings.vt_suffix.len(), 2);
        assert_eq!(settings.dont_use, vec!["*x1p*".to_string()]);
        let settings = parse_with(&folder, &format!("{}trees = false\n", BASE)).unwrap();
        assert!(!settings.trees);
        assert_eq!(settings.route_hold, "protected");
    }

    #[test]
    fn route_hold_is_one_of_three() {
        let folder = folder("route_hold");
        let settings = parse_with(&folder, &format!("{}\n[route]\nhold = \"none\"\n", BASE)).unwrap();
        assert_eq!(settings.route_hold, "none");
        let error = parse_with(&folder, &format!("{}\n[route]\nhold = \"some\"\n", BASE)).unwrap_err();
        assert!(error.message.contains("route.hold"), "{}", error.message);
    }
}
