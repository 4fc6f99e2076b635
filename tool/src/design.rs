// ----------------------------------------------------------------------------
// design.rs : design dump, netlist check and in-memory edits
// ----------------------------------------------------------------------------

use std::collections::{HashMap, HashSet};
use std::path::{Path, PathBuf};

use crate::model::{CellKind, Design, Edit, InstClass, Instance, Library, Net, PinDir, PinRef};
use crate::{Failure, Result};

// ============================================================================
// Tab-separated dumps
// ============================================================================

// Rows of a dump whose first line names its columns. Every row must have
// exactly the header's fields.
pub struct Tsv {
    pub file: PathBuf,
    columns: Vec<String>,
    rows: Vec<(usize, Vec<String>)>,
}

pub struct Row<'t> {
    tsv: &'t Tsv,
    pub line: usize,
    fields: &'t [String],
}

impl Tsv {
    pub fn read(file: &Path, expected: &[&str]) -> Result<Tsv> {
        let text = std::fs::read_to_string(file)
            .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
        Tsv::parse(&text, file, expected)
    }

    pub fn parse(text: &str, file: &Path, expected: &[&str]) -> Result<Tsv> {
        let mut lines = text.lines().enumerate();
        let Some((_, header)) = lines.next() else {
            return Err(Failure::input(format!(
                "{}: empty file, no header line",
                file.display()
            )));
        };
        let columns: Vec<String> = header.split('\t').map(str::to_string).collect();
        for name in expected {
            if !columns.iter().any(|column| column == name) {
                return Err(Failure::input(format!(
                    "{}:1: column '{}' is missing",
                    file.display(),
                    name
                )));
            }
        }
        for (index, column) in columns.iter().enumerate() {
            if !expected.contains(&column.as_str()) {
                return Err(Failure::input(format!(
                    "{}:1: column '{}' is not known",
                    file.display(),
                    column
                )));
            }
            if columns[..index].contains(column) {
                return Err(Failure::input(format!(
                    "{}:1: column '{}' appears twice",
                    file.display(),
                    column
                )));
            }
        }
        let mut rows = Vec::new();
        for (index, line) in lines {
            let line = line.strip_suffix('\r').unwrap_or(line);
            if line.is_empty() {
                continue;
            }
            let fields: Vec<String> = line.split('\t').map(str::to_string).collect();
            if fields.len() != columns.len() {
                return Err(Failure::input(format!(
                    "{}:{}: {} fields where the header has {}",
                    file.display(),
                    index + 1,
                    fields.len(),
                    columns.len()
                )));
            }
            rows.push((index + 1, fields));
        }
        Ok(Tsv {
            file: file.to_path_buf(),
            columns,
            rows,
        })
    }

    pub fn rows(&self) -> impl Iterator<Item = Row<'_>> {
        self.rows.iter().map(move |(line, fields)| Row {
            tsv: self,
            line: *line,
            fields,
        })
    }

    pub fn len(&self) -> usize {
        self.rows.len()
    }

    pub fn is_empty(&self) -> bool {
        self.rows.is_empty()
    }
}

impl<'t> Row<'t> {
    pub fn error(&self, message: impl AsRef<str>) -> Failure {
        Failure::input(format!(
            "{}:{}: {}",
            self.tsv.file.display(),
            self.line,
            message.as_ref()
        ))
    }

    pub fn get(&self, column: &str) -> &'t str {
        let index = self
            .tsv
            .columns
            .iter()
            .position(|name| name == column)
            .expect("column checked at read");
        &self.fields[index]
    }

    pub fn text(&self, column: &str) -> Result<&'t str> {
        let value = self.get(column);
        if value.is_empty() || value == "-" {
            return Err(self.error(format!("{} is empty", column)));
        }
        Ok(value)
    }

    pub fn flag(&self, column: &str) -> Result<bool> {
        match self.get(column) {
            "0" => Ok(false),
            "1" => Ok(true),
            other => Err(self.error(format!("{} '{}' is neither 0 nor 1", column, other))),
        }
    }

    pub fn int(&self, column: &str) -> Result<i64> {
        let value = self.get(column);
        value
            .parse()
            .map_err(|_| self.error(format!("{} '{}' is not a whole number", column, value)))
    }

    pub fn real(&self, column: &str) -> Result<Option<f64>> {
        let value = self.get(column);
        if value == "-" {
            return Ok(None);
        }
        match value.parse::<f64>() {
            Ok(number) if number.is_finite() => Ok(Some(number)),
            _ => Err(self.error(format!("{} '{}' is not a number", column, value))),
        }
    }

    pub fn count(&self, column: &str) -> Result<Option<u32>> {
        let Some(value) = self.real(column)? else {
            return Ok(None);
        };
        if value < 0.0 || value.fract() != 0.0 || value > u32::MAX as f64 {
            return Err(self.error(format!("{} '{}' is not a count", column, self.get(column))));
        }
        Ok(Some(value as u32))
    }
}

// ============================================================================
// Design dump
// ============================================================================

// A removed object keeps its slot so that indices stay valid. Its name leaves
// the lookup maps and its status (instance) or sigtype (net) reads REMOVED.
pub const REMOVED: &str = "REMOVED";
pub const NO_NET: usize = usize::MAX;

const INSTANCE_COLUMNS: [&str; 10] = [
    "name",
    "master",
    "x",
    "y",
    "orient",
    "status",
    "dont_touch",
    "class",
    "width",
    "height",
];
const PIN_COLUMNS: [&str; 5] = ["inst", "pin", "net", "dir", "clock"];
const NET_COLUMNS: [&str; 7] = [
    "name",
    "sigtype",
    "dont_touch",
    "special",
    "wire_dbu",
    "vias",
    "has_port",
];
const ORIENTS: [&str; 8] = ["R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"];
const STATUSES: [&str; 6] = ["PLACED", "FIRM", "LOCKED", "FIXED", "COVER", "NONE"];

fn class_of(text: &str) -> Option<InstClass> {
    Some(match text {
        "CORE" => InstClass::Core,
        "BLOCK" => InstClass::Block,
        "TAP" => InstClass::Tap,
        "FILL" => InstClass::Fill,
        "TIE" => InstClass::Tie,
        "PAD" => InstClass::Pad,
        "ENDCAP" => InstClass::Endcap,
        "OTHER" => InstClass::Other,
        _ => return None,
    })
}

fn dir_of(text: &str) -> Option<PinDir> {
    Some(match text {
        "in" => PinDir::Input,
        "out" => PinDir::Output,
        "inout" => PinDir::Inout,
        _ => return None,
    })
}

fn four_numbers(text: &str) -> Option<[i64; 4]> {
    let numbers: Vec<i64> = text
        .split_whitespace()
        .map(|part| part.parse().ok())
        .collect::<Option<Vec<i64>>>()?;
    numbers.try_into().ok()
}

pub fn read_dump(folder: &Path) -> Result<Design> {
    let mut design = Design::default();

    // header
    let header = Tsv::read(&folder.join("header.tsv"), &["key", "value"])?;
    let mut seen = HashSet::new();
    for row in header.rows() {
        let key = row.get("key");
        let value = row.get("value");
        if !seen.insert(key.to_string()) {
            return Err(row.error(format!("key '{}' appears twice", key)));
        }
        let number = || {
            value
                .parse::<i64>()
                .map_err(|_| row.error(format!("{} '{}' is not a whole number", key, value)))
        };
        match key {
            "top" => design.top = row.text("value")?.to_string(),
            "dbu" => design.dbu = number()?,
            "site_width" | "row_height" => {
                let value = if value == "-" { 0 } else { number()? };
                if key == "site_width" {
                    design.site_width = value;
                } else {
                    design.row_height = value;
                }
            }
            "die" | "core" => {
                let box_ = four_numbers(value).ok_or_else(|| {
                    row.error(format!(
                        "{} must be four whole numbers, found '{}'",
                        key, value
                    ))
                })?;
                if key == "die" {
                    design.die = box_;
                } else {
                    design.core = box_;
                }
            }
            _ => return Err(row.error(format!("key '{}' is not known", key))),
        }
    }
    for key in ["top", "dbu", "die", "core", "site_width", "row_height"] {
        if !seen.contains(key) {
            return Err(Failure::input(format!(
                "{}: key '{}' is missing",
                header.file.display(),
                key
            )));
        }
    }
    if design.dbu <= 0 {
        return Err(Failure::input(format!(
            "{}: dbu must be positive",
            header.file.display()
        )));
    }

    // instances
    let instances = Tsv::read(&folder.join("instances.tsv"), &INSTANCE_COLUMNS)?;
    for row in instances.rows() {
        let name = row.text("name")?.to_string();
        let orient = row.text("orient")?;
        if !ORIENTS.contains(&orient) {
            return Err(row.error(format!("orient '{}' is not known", orient)));
        }
        let status = row.text("status")?;
        if !STATUSES.contains(&status) {
            return Err(row.error(format!("status '{}' is not known", status)));
        }
        let class_text = row.text("class")?;
        let class = class_of(class_text)
            .ok_or_else(|| row.error(format!("class '{}' is not known", class_text)))?;
        let instance = Instance {
            name: name.clone(),
            master: row.text("master")?.to_string(),
            x: row.int("x")?,
            y: row.int("y")?,
            orient: orient.to_string(),
            status: status.to_string(),
            dont_touch: row.flag("dont_touch")?,
            class,
            width: row.int("width")?,
            height: row.int("height")?,
        };
        if design
            .inst_by_name
            .insert(name.clone(), design.instances.len())
            .is_some()
        {
            return Err(row.error(format!("instance {} appears twice", name)));
        }
        design.instances.push(instance);
        design.inst_pins.push(Vec::new());
    }

    // nets
    let nets = Tsv::read(&folder.join("nets.tsv"), &NET_COLUMNS)?;
    for row in nets.rows() {
        let name = row.text("name")?.to_string();
        let net = Net {
            name: name.clone(),
            sigtype: row.text("sigtype")?.to_string(),
            dont_touch: row.flag("dont_touch")?,
            special: row.flag("special")?,
            wire_dbu: row.int("wire_dbu")?,
            vias: row.int("vias")?,
            has_port: row.flag("has_port")?,
            pins: Vec::new(),
        };
        if design
            .net_by_name
            .insert(name.clone(), design.nets.len())
            .is_some()
        {
            return Err(row.error(format!("net {} appears twice", name)));
        }
        design.nets.push(net);
    }

    // pins
    let pins = Tsv::read(&folder.join("pins.tsv"), &PIN_COLUMNS)?;
    for row in pins.rows() {
        let inst_text = row.get("inst");
        let pin = row.text("pin")?.to_string();
        let net_name = row.text("net")?;
        let dir_text = row.get("dir");
        let dir = dir_of(dir_text)
            .ok_or_else(|| row.error(format!("dir '{}' is not in, out or inout", dir_text)))?;
        let inst = if inst_text == "-" {
            None
        } else {
            Some(*design.inst_by_name.get(inst_text).ok_or_else(|| {
                row.error(format!("instance {} is not in instances.tsv", inst_text))
            })?)
        };
        let net = *design
            .net_by_name
            .get(net_name)
            .ok_or_else(|| row.error(format!("net {} is not in nets.tsv", net_name)))?;
        let key = match inst {
            Some(_) => format!("{}/{}", inst_text, pin),
            None => pin.clone(),
        };
        let index = design.pins.len();
        if design.pin_by_name.insert(key.clone(), index).is_some() {
            return Err(row.error(format!("pin {} appears twice", key)));
        }
        design.pins.push(PinRef {
            inst,
            pin,
            dir,
            clock: row.flag("clock")?,
        });
        design.pin_net.push(net);
        design.nets[net].pins.push(index);
        if let Some(inst) = inst {
            design.inst_pins[inst].push(index);
        }
    }
    Ok(design)
}

// ============================================================================
// Placement and routing
// ============================================================================

// Fill, tap and end-cap cells are left out, since none of them holds a
// signal pin.
const PLACED: [&str; 5] = ["PLACED", "FIRM", "LOCKED", "FIXED", "COVER"];

pub fn check_placed(design: &Design) -> Result<()> {
    let unplaced: Vec<&Instance> = design
        .live_instances()
        .map(|inst| &design.instances[inst])
        .filter(|instance| {
            !matches!(
                instance.class,
                InstClass::Fill | InstClass::Tap | InstClass::Endcap
            ) && !PLACED.contains(&instance.status.as_str())
        })
        .collect();
    match unplaced.first() {
        None => Ok(()),
        Some(first) => Err(Failure::input(format!(
            "database is not placed: instance {} ({}) has status {}, {} cell(s) in all",
            first.name,
            first.master,
            first.status,
            unplaced.len()
        ))),
    }
}

// A signal net that joins two or more pins needs a wire or at least a via.
pub fn check_routed(design: &Design) -> Result<()> {
    let unrouted: Vec<&Net> = (0..design.nets.len())
        .filter(|&net| !design.is_removed_net(net))
        .map(|net| &design.nets[net])
        .filter(|net| {
            !net.special
                && !matches!(net.sigtype.as_str(), "POWER" | "GROUND")
                && net.pins.len() >= 2
                && net.wire_dbu == 0
                && net.vias == 0
        })
        .collect();
    match unrouted.first() {
        None => Ok(()),
        Some(first) => Err(Failure::input(format!(
            "database is not routed: net {} joins {} pins and has no wire, {} net(s) in all",
            first.name,
            first.pins.len(),
            unrouted.len()
        ))),
    }
}

// ============================================================================
// Queries
// ============================================================================

impl Design {
    pub fn inst(&self, name: &str) -> Option<usize> {
        self.inst_by_name.get(name).copied()
    }

    pub fn net(&self, name: &str) -> Option<usize> {
        self.net_by_name.get(name).copied()
    }

    // INST/PIN for an instance pin, the port name for a port.
    pub fn pin_name(&self, pin: usize) -> String {
        let reference = &self.pins[pin];
        match reference.inst {
            Some(inst) => format!("{}/{}", self.instances[inst].name, reference.pin),
            None => reference.pin.clone(),
        }
    }

    pub fn find_pin(&self, name: &str) -> Option<usize> {
        self.pin_by_name.get(name).copied()
    }

    pub fn pin_of(&self, inst: usize, pin: &str) -> Option<usize> {
        self.inst_pins[inst]
            .iter()
            .copied()
            .find(|&index| self.pins[index].pin == pin)
    }

    pub fn net_of(&self, pin: usize) -> Option<usize> {
        match self.pin_net[pin] {
            NO_NET => None,
            net => Some(net),
        }
    }

    pub fn is_removed_inst(&self, inst: usize) -> bool {
        self.instances[inst].status == REMOVED
    }

    pub fn is_removed_net(&self, net: usize) -> bool {
        self.nets[net].sigtype == REMOVED
    }

    // A pin drives its net when it is an instance output or an input port.
    pub fn is_driver(&self, pin: usize) -> bool {
        let reference = &self.pins[pin];
        match reference.inst {
            Some(_) => reference.dir == PinDir::Output,
            None => reference.dir == PinDir::Input,
        }
    }

    pub fn driver(&self, net: usize) -> Option<usize> {
        self.nets[net]
            .pins
            .iter()
            .copied()
            .find(|&pin| self.is_driver(pin))
    }

    pub fn loads(&self, net: usize) -> Vec<usize> {
        self.nets[net]
            .pins
            .iter()
            .copied()
            .filter(|&pin| !self.is_driver(pin))
            .collect()
    }

    pub fn live_instances(&self) -> impl Iterator<Item = usize> + '_ {
        (0..self.instances.len()).filter(move |&inst| !self.is_removed_inst(inst))
    }
}

// ============================================================================
// Edits in memory
// ============================================================================

fn buffer_pins(library: &Library, master: &str) -> std::result::Result<(String, String), String> {
    let found = library
        .master(master)
        .ok_or_else(|| format!("master {} is not in the Liberty files", master))?;
    if found.kind != CellKind::Buffer {
        return Err(format!("master {} is not a buffer", master));
    }
    let view = found
        .views
        .values()
        .next()
        .ok_or_else(|| format!("master {} has no view", master))?;
    let input = view.inputs().next().map(|pin| pin.name.clone());
    let output = view.outputs().next().map(|pin| pin.name.clone());
    match (input, output) {
        (Some(input), Some(output)) => Ok((input, output)),
        _ => Err(format!("master {} lacks an input or an output", master)),
    }
}

fn check_pins_fit(
    design: &Design,
    library: &Library,
    inst: usize,
    master: &str,
) -> std::result::Result<(), String> {
    let found = library
        .master(master)
        .ok_or_else(|| format!("master {} is not in the Liberty files", master))?;
    let Some(view) = found.views.values().next() else {
        return Err(format!("master {} has no view", master));
    };
    for &pin in &design.inst_pins[inst] {
        if design.pin_net[pin] == NO_NET {
            continue;
        }
        let name = &design.pins[pin].pin;
        if view.pin(name).is_none() && !is_supply(design, pin) {
            return Err(format!("master {} has no pin {}", master, name));
        }
    }
    Ok(())
}

fn is_supply(design: &Design, pin: usize) -> bool {
    design
        .net_of(pin)
        .map(|net| matches!(design.nets[net].sigtype.as_str(), "POWER" | "GROUND"))
        .unwrap_or(false)
}

impl Design {
    fn move_pin(&mut self, pin: usize, net: usize) {
        let old = self.pin_net[pin];
        if old != NO_NET {
            self.nets[old].pins.retain(|&other| other != pin);
        }
        self.pin_net[pin] = net;
        if net != NO_NET {
            self.nets[net].pins.push(pin);
            if self.pins[pin].inst.is_none() {
                self.nets[net].has_port = true;
            }
        }
    }

    fn live_inst(&self, name: &str) -> std::result::Result<usize, String> {
        self.inst(name)
            .ok_or_else(|| format!("instance {} does not exist", name))
    }

    // An instance of the given master that may be edited.
    fn editable_inst(&self, name: &str, master: &str) -> std::result::Result<usize, String> {
        let index = self.live_inst(name)?;
        let instance = &self.instances[index];
        if instance.master != master {
            return Err(format!(
                "instance {} has master {}, not {}",
                name, instance.master, master
            ));
        }
        if instance.dont_touch {
            return Err(format!("instance {} is dont_touch", name));
        }
        Ok(index)
    }

    fn editable_net(&self, name: &str) -> std::result::Result<usize, String> {
        let index = self.live_net(name)?;
        if self.nets[index].dont_touch {
            return Err(format!("net {} is dont_touch", name));
        }
        Ok(index)
    }

    fn live_net(&self, name: &str) -> std::result::Result<usize, String> {
        self.net(name)
            .ok_or_else(|| format!("net {} does not exist", name))
    }

    // Checks the state that the edit expects, then applies it. On an error
    // the design is unchanged.
    pub fn apply(&mut self, library: &Library, edit: &Edit) -> std::result::Result<(), String> {
        match edit {
            Edit::Swap { inst, old, new } | Edit::Resize { inst, old, new, .. } => {
                let index = self.editable_inst(inst, old)?;
                check_pins_fit(self, library, index, new)?;
                if let Edit::Swap { .. } = edit {
                    if old == new {
                        return Err(format!("new master of {} equals the old one", inst));
                    }
                    let area = |name: &str| library.master(name).map(|master| master.area);
                    if let (Some(before), Some(after)) = (area(old), area(new)) {
                        if (before - after).abs() > 1e-9 {
                            return Err(format!("{} does not have the footprint of {}", new, old));
                        }
                    }
                }
                let instance = &mut self.instances[index];
                instance.master = new.clone();
                if let Edit::Resize { x, y, orient, .. } = edit {
                    instance.x = *x;
                    instance.y = *y;
                    instance.orient = orient.clone();
                }
                Ok(())
            }
            Edit::RemoveBuffer {
                inst,
                master,
                kept_net,
                removed_net,
            } => {
                let index = self.editable_inst(inst, master)?;
                let (input, output) = buffer_pins(library, master)?;
                let kept = self.editable_net(kept_net)?;
                let removed = self.editable_net(removed_net)?;
                if kept == removed {
                    return Err(format!("kept and removed net are both {}", kept_net));
                }
                if self.nets[removed]
                    .pins
                    .iter()
                    .any(|&pin| self.pins[pin].inst.is_none())
                {
                    return Err(format!("removed net {} has a top-level port", removed_net));
                }
                self.pin_of(index, &input)
                    .filter(|&pin| self.pin_net[pin] == kept)
                    .ok_or_else(|| format!("{}/{} is not on net {}", inst, input, kept_net))?;
                let output_pin = self
                    .pin_of(index, &output)
                    .filter(|&pin| self.pin_net[pin] == removed)
                    .ok_or_else(|| format!("{}/{} is not on net {}", inst, output, removed_net))?;

                let moved: Vec<usize> = self.nets[removed]
                    .pins
                    .iter()
                    .copied()
                    .filter(|&pin| pin != output_pin)
                    .collect();
                for pin in moved {
                    self.move_pin(pin, kept);
                }
                for pin in self.inst_pins[index].clone() {
                    self.move_pin(pin, NO_NET);
                    let name = self.pin_name(pin);
                    self.pin_by_name.remove(&name);
                }
                self.inst_by_name.remove(inst);
                self.instances[index].status = REMOVED.to_string();
                self.net_by_name.remove(removed_net);
                self.nets[removed].sigtype = REMOVED.to_string();
                self.nets[removed].pins.clear();
                Ok(())
            }
            Edit::InsertBuffer {
                inst,
                master,
                x,
                y,
                orient,
                driving_net,
                new_net,
                loads,
            } => {
                if self.inst(inst).is_some() {
                    return Err(format!("instance {} already exists", inst));
                }
                if self.net(new_net).is_some() {
                    return Err(format!("net {} already exists", new_net));
                }
                let (input, output) = buffer_pins(library, master)?;
                let driving = self.editable_net(driving_net)?;
                if loads.is_empty() {
                    return Err("no load is moved".to_string());
                }
                let mut load_pins = Vec::new();
                for load in loads {
                    let pin = self
                        .find_pin(load)
                        .ok_or_else(|| format!("load {} does not exist", load))?;
                    if self.pin_net[pin] != driving {
                        return Err(format!("load {} is not on net {}", load, driving_net));
                    }
                    let reference = &self.pins[pin];
                    let sink = match reference.inst {
                        Some(_) => reference.dir == PinDir::Input,
                        None => reference.dir == PinDir::Output,
                    };
                    if !sink {
                        return Err(format!("{} is not a load", load));
                    }
                    if load_pins.contains(&pin) {
                        return Err(format!("load {} is named twice", load));
                    }
                    load_pins.push(pin);
                }

                let (width, height) = self
                    .instances
                    .iter()
                    .find(|other| &other.master == master && other.status != REMOVED)
                    .map(|other| (other.width, other.height))
                    .unwrap_or((0, 0));
                let index = self.instances.len();
                self.instances.push(Instance {
                    name: inst.clone(),
                    master: master.clone(),
                    x: *x,
                    y: *y,
                    orient: orient.clone(),
                    status: "PLACED".to_string(),
                    dont_touch: false,
                    class: InstClass::Core,
                    width,
                    height,
                });
                self.inst_pins.push(Vec::new());
                self.inst_by_name.insert(inst.clone(), index);
                let net = self.nets.len();
                self.nets.push(Net {
                    name: new_net.clone(),
                    sigtype: "SIGNAL".to_string(),
                    dont_touch: false,
                    special: false,
                    wire_dbu: 0,
                    vias: 0,
                    has_port: false,
                    pins: Vec::new(),
                });
                self.net_by_name.insert(new_net.clone(), net);
                for (name, dir, target) in [
                    (input, PinDir::Input, driving),
                    (output, PinDir::Output, net),
                ] {
                    let pin = self.pins.len();
                    self.pins.push(PinRef {
                        inst: Some(index),
                        pin: name.clone(),
                        dir,
                        clock: false,
                    });
                    self.pin_net.push(NO_NET);
                    self.inst_pins[index].push(pin);
                    self.pin_by_name.insert(format!("{}/{}", inst, name), pin);
                    self.move_pin(pin, target);
                }
                for pin in load_pins {
                    self.move_pin(pin, net);
                }
                if !self.nets[driving]
                    .pins
                    .iter()
                    .any(|&pin| self.pins[pin].inst.is_none())
                {
                    self.nets[driving].has_port = false;
                }
                Ok(())
            }
            Edit::Reroute { net } => {
                self.editable_net(net)?;
                Ok(())
            }
        }
    }
}

// ============================================================================
// Verilog netlist
// ============================================================================

#[derive(Clone, Debug, PartialEq)]
pub enum Bit {
    Net(String),
    Constant(bool),
}

#[derive(Clone, Debug)]
pub struct NetlistInstance {
    pub name: String,
    pub master: String,
    pub line: usize,
    // pin name as written, and the bits that it connects, first bit first
    pub connections: Vec<(String, Vec<Bit>)>,
}

#[derive(Clone, Debug, Default)]
pub struct Netlist {
    pub file: PathBuf,
    pub top: String,
    // port bits with their direction
    pub ports: Vec<(String, PinDir)>,
    pub instances: Vec<NetlistInstance>,
    // pairs of bits made one net by assign statements
    pub assigns: Vec<(Bit, Bit)>,
}

#[derive(Clone, Debug, PartialEq)]
enum Token {
    Name(String),
    Number(String),
    Symbol(char),
}

struct Lexer<'a> {
    text: &'a [u8],
    pos: usize,
    line: usize,
}

// An escaped identifier becomes the database's name: its backslash and
// closing blank go, and brackets, slashes and backslashes inside it take a
// backslash (\u_core/n[3] -> u_core\/n\[3\]).
fn database_name(escaped: &str) -> String {
    let mut name = String::new();
    for c in escaped.chars() {
        if matches!(c, '[' | ']' | '/' | '\\') {
            name.push('\\');
        }
        name.push(c);
    }
    name
}

impl<'a> Lexer<'a> {
    fn next(&mut self) -> std::result::Result<Option<(Token, usize)>, String> {
        loop {
            while self.pos < self.text.len() && self.text[self.pos].is_ascii_whitespace() {
                if self.text[self.pos] == b'\n' {
                    self.line += 1;
                }
                self.pos += 1;
            }
            if self.text[self.pos..].starts_with(b"//") {
                while self.pos < self.text.len() && self.text[self.pos] != b'\n' {
                    self.pos += 1;
                }
                continue;
            }
            if self.text[self.pos..].starts_with(b"/*") || self.text[self.pos..].starts_with(b"(*")
            {
                let close: &[u8] = if self.text[self.pos] == b'/' {
                    b"*/"
                } else {
                    b"*)"
                };
                let start = self.line;
                self.pos += 2;
                loop {
                    if self.pos + 1 >= self.text.len() {
                        return Err(format!("line {}: comment is never closed", start));
                    }
                    if self.text[self.pos..].starts_with(close) {
                        self.pos += 2;
                        break;
                    }
                    if self.text[self.pos] == b'\n' {
                        self.line += 1;
                    }
                    self.pos += 1;
                }
                continue;
            }
            break;
        }
        if self.pos >= self.text.len() {
            return Ok(None);
        }
        let line = self.line;
        let byte = self.text[self.pos];
        let start = self.pos;
        if byte == b'\\' {
            self.pos += 1;
            while self.pos < self.text.len() && !self.text[self.pos].is_ascii_whitespace() {
                self.pos += 1;
            }
            let raw = String::from_utf8_lossy(&self.text[start + 1..self.pos]).to_string();
            return Ok(Some((Token::Name(database_name(&raw)), line)));
        }
        if byte.is_ascii_alphabetic() || byte == b'_' {
            while self.pos < self.text.len()
                && (self.text[self.pos].is_ascii_alphanumeric()
                    || matches!(self.text[self.pos], b'_' | b'$'))
            {
                self.pos += 1;
            }
            let word = String::from_utf8_lossy(&self.text[start..self.pos]).to_string();
            return Ok(Some((Token::Name(word), line)));
        }
        if byte.is_ascii_digit() || byte == b'\'' {
            while self.pos < self.text.len()
                && (self.text[self.pos].is_ascii_alphanumeric()
                    || matches!(self.text[self.pos], b'\'' | b'_'))
            {
                self.pos += 1;
            }
            let word = String::from_utf8_lossy(&self.text[start..self.pos]).to_string();
            return Ok(Some((Token::Number(word), line)));
        }
        self.pos += 1;
        Ok(Some((Token::Symbol(byte as char), line)))
    }
}

struct VerilogParser {
    tokens: Vec<(Token, usize)>,
    pos: usize,
    file: PathBuf,
}

impl VerilogParser {
    fn error(&self, message: impl AsRef<str>) -> Failure {
        let line = self
            .tokens
            .get(self.pos)
            .or_else(|| self.tokens.last())
            .map(|(_, line)| *line)
            .unwrap_or(0);
        Failure::input(format!(
            "{}:{}: {}",
            self.file.display(),
            line,
            message.as_ref()
        ))
    }

    fn peek(&self) -> Option<&Token> {
        self.tokens.get(self.pos).map(|(token, _)| token)
    }

    fn line(&self) -> usize {
        self.tokens
            .get(self.pos)
            .map(|(_, line)| *line)
            .unwrap_or(0)
    }

    fn take(&mut self) -> Result<Token> {
        let token = self
            .tokens
            .get(self.pos)
            .map(|(token, _)| token.clone())
            .ok_or_else(|| self.error("file ends inside a module"))?;
        self.pos += 1;
        Ok(token)
    }

    fn symbol(&mut self, expected: char) -> Result<()> {
        match self.take()? {
            Token::Symbol(c) if c == expected => Ok(()),
            other => {
                self.pos -= 1;
                Err(self.error(format!("expected '{}', found {:?}", expected, other)))
            }
        }
    }

    fn name(&mut self) -> Result<String> {
        match self.take()? {
            Token::Name(name) => Ok(name),
            other => {
                self.pos -= 1;
                Err(self.error(format!("expected a name, found {:?}", other)))
            }
        }
    }

    fn integer(&mut self) -> Result<i64> {
        match self.take()? {
            Token::Number(text) => text
                .parse()
                .map_err(|_| self.error(format!("'{}' is not a bit index", text))),
            other => {
                self.pos -= 1;
                Err(self.error(format!("expected a bit index, found {:?}", other)))
            }
        }
    }

    fn range(&mut self) -> Result<Option<(i64, i64)>> {
        if self.peek() != Some(&Token::Symbol('[')) {
            return Ok(None);
        }
        self.symbol('[')?;
        let msb = self.integer()?;
        self.symbol(':')?;
        let lsb = self.integer()?;
        self.symbol(']')?;
        Ok(Some((msb, lsb)))
    }
}

fn range_bits(msb: i64, lsb: i64) -> Vec<i64> {
    if msb >= lsb {
        (lsb..=msb).rev().collect()
    } else {
        (msb..=lsb).collect()
    }
}

fn constant_bits(text: &str) -> Option<Vec<bool>> {
    let (width, rest) = text.split_once('\'')?;
    let rest = rest.trim_start_matches(['s', 'S']);
    let (base, digits) = rest.split_at(1);
    let radix = match base {
        "b" | "B" => 2,
        "h" | "H" => 16,
        "d" | "D" => 10,
        "o" | "O" => 8,
        _ => return None,
    };
    let value = u128::from_str_radix(&digits.replace('_', ""), radix).ok()?;
    let width: usize = if width.is_empty() {
        32
    } else {
        width.parse().ok()?
    };
    if width > 128 {
        return None;
    }
    Some(
        (0..width)
            .rev()
            .map(|bit| (value >> bit) & 1 == 1)
            .collect(),
    )
}

pub fn read_netlist(file: &Path, top: Option<&str>) -> Result<Netlist> {
    let text = std::fs::read(file)
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
    let mut lexer = Lexer {
        text: &text,
        pos: 0,
        line: 1,
    };
    let mut tokens = Vec::new();
    while let Some(token) = lexer
        .next()
        .map_err(|message| Failure::input(format!("{}: {}", file.display(), message)))?
    {
        tokens.push(token);
    }
    let mut parser = VerilogParser {
        tokens,
        pos: 0,
        file: file.to_path_buf(),
    };
    let mut modules = Vec::new();
    while parser.peek().is_some() {
        match parser.take()? {
            Token::Name(word) if word == "module" => modules.push(parse_module(&mut parser)?),
            other => {
                parser.pos -= 1;
                return Err(parser.error(format!("expected 'module', found {:?}", other)));
            }
        }
    }
    let names: HashSet<String> = modules.iter().map(|module| module.top.clone()).collect();
    let chosen = match top {
        Some(top) => modules
            .into_iter()
            .find(|module| module.top == top)
            .ok_or_else(|| Failure::input(format!("{}: no module {}", file.display(), top)))?,
        None => {
            let used: HashSet<String> = modules
                .iter()
                .flat_map(|module| module.instances.iter().map(|inst| inst.master.clone()))
                .collect();
            let mut tops: Vec<Netlist> = modules
                .into_iter()
                .filter(|module| !used.contains(&module.top))
                .collect();
            if tops.len() != 1 {
                return Err(Failure::input(format!(
                    "{}: {} top modules; set design.top",
                    file.display(),
                    tops.len()
                )));
            }
            tops.remove(0)
        }
    };
    if let Some(inst) = chosen
        .instances
        .iter()
        .find(|inst| names.contains(inst.master.as_str()))
    {
        return Err(Failure::input(format!(
            "{}:{}: instance {} is of module {}, and only a flat netlist is read",
            file.display(),
            inst.line,
            inst.name,
            inst.master
        )));
    }
    Ok(chosen)
}

fn parse_module(parser: &mut VerilogParser) -> Result<Netlist> {
    let mut netlist = Netlist {
        file: parser.file.clone(),
        top: parser.name()?,
        ..Netlist::default()
    };
    let mut header_ports = Vec::new();
    if parser.peek() == Some(&Token::Symbol('(')) {
        parser.symbol('(')?;
        while parser.peek() != Some(&Token::Symbol(')')) {
            let name = parser.name()?;
            if matches!(name.as_str(), "input" | "output" | "inout") {
                parser.pos -= 1;
                return Err(parser.error("ANSI port declarations are not supported"));
            }
            header_ports.push(name);
            if parser.peek() == Some(&Token::Symbol(',')) {
                parser.symbol(',')?;
            }
        }
        parser.symbol(')')?;
    }
    parser.symbol(';')?;

    let mut widths: HashMap<String, (i64, i64)> = HashMap::new();
    let mut supplies: HashMap<String, bool> = HashMap::new();
    let mut directions: HashMap<String, PinDir> = HashMap::new();
    loop {
        let line = parser.line();
        let word = parser.name()?;
        match word.as_str() {
            "endmodule" => break,
            "input" | "output" | "inout" | "wire" | "tri" | "supply0" | "supply1" => {
                let range = parser.range()?;
                loop {
                    let name = parser.name()?;
                    if let Some(range) = range {
                        widths.insert(name.clone(), range);
                    }
                    match word.as_str() {
                        "input" => drop(directions.insert(name, PinDir::Input)),
                        "output" => drop(directions.insert(name, PinDir::Output)),
                        "inout" => drop(directions.insert(name, PinDir::Inout)),
                        "supply0" => drop(supplies.insert(name, false)),
                        "supply1" => drop(supplies.insert(name, true)),
                        _ => {}
                    }
                    match parser.take()? {
                        Token::Symbol(',') => continue,
                        Token::Symbol(';') => break,
                        other => {
                            parser.pos -= 1;
                            return Err(
                                parser.error(format!("expected ',' or ';', found {:?}", other))
                            );
                        }
                    }
                }
            }
            "assign" => {
                let left = parse_bits(parser, &widths, &supplies)?;
                parser.symbol('=')?;
                let right = parse_bits(parser, &widths, &supplies)?;
                parser.symbol(';')?;
                if left.len() != right.len() {
                    return Err(parser.error(format!(
                        "assign joins {} bits to {}",
                        left.len(),
                        right.len()
                    )));
                }
                netlist.assigns.extend(left.into_iter().zip(right));
            }
            "reg" | "always" | "initial" | "parameter" | "localparam" | "function" | "task"
            | "generate" => {
                parser.pos -= 1;
                return Err(
                    parser.error(format!("'{}' has no place in a structural netlist", word))
                );
            }
            _ => {
                if parser.peek() == Some(&Token::Symbol('#')) {
                    return Err(parser.error(format!("instance of {} has parameters", word)));
                }
                let name = parser.name()?;
                parser.symbol('(')?;
                let mut connections = Vec::new();
                while parser.peek() != Some(&Token::Symbol(')')) {
                    if parser.peek() != Some(&Token::Symbol('.')) {
                        return Err(parser.error(format!(
                            "instance {} connects by position, and only named connections are read",
                            name
                        )));
                    }
                    parser.symbol('.')?;
                    let pin = parser.name()?;
                    parser.symbol('(')?;
                    let bits = if parser.peek() == Some(&Token::Symbol(')')) {
                        Vec::new()
                    } else {
                        parse_bits(parser, &widths, &supplies)?
                    };
                    parser.symbol(')')?;
                    connections.push((pin, bits));
                    if parser.peek() == Some(&Token::Symbol(',')) {
                        parser.symbol(',')?;
                    }
                }
                parser.symbol(')')?;
                parser.symbol(';')?;
                netlist.instances.push(NetlistInstance {
                    name,
                    master: word,
                    line,
                    connections,
                });
            }
        }
    }
    for port in header_ports {
        let dir = *directions.get(&port).ok_or_else(|| {
            parser.error(format!(
                "port {} of module {} has no direction",
                port, netlist.top
            ))
        })?;
        match widths.get(&port) {
            Some(&(msb, lsb)) => {
                for bit in range_bits(msb, lsb) {
                    netlist.ports.push((format!("{}[{}]", port, bit), dir));
                }
            }
            None => netlist.ports.push((port, dir)),
        }
    }
    Ok(netlist)
}

fn parse_bits(
    parser: &mut VerilogParser,
    widths: &HashMap<String, (i64, i64)>,
    supplies: &HashMap<String, bool>,
) -> Result<Vec<Bit>> {
    match parser.take()? {
        Token::Symbol('{') => {
            let mut bits = Vec::new();
            loop {
                bits.extend(parse_bits(parser, widths, supplies)?);
                match parser.take()? {
                    Token::Symbol(',') => continue,
                    Token::Symbol('}') => break,
                    other => {
                        parser.pos -= 1;
                        return Err(
                            parser.error(format!("expected ',' or '}}', found {:?}", other))
                        );
                    }
                }
            }
            Ok(bits)
        }
        Token::Number(text) => constant_bits(&text)
            .map(|bits| bits.into_iter().map(Bit::Constant).collect())
            .ok_or_else(|| parser.error(format!("constant '{}' is not read", text))),
        Token::Name(name) => {
            if let Some(&value) = supplies.get(&name) {
                return Ok(vec![Bit::Constant(value)]);
            }
            if parser.peek() == Some(&Token::Symbol('[')) {
                parser.symbol('[')?;
                let first = parser.integer()?;
                let bits = if parser.peek() == Some(&Token::Symbol(':')) {
                    parser.symbol(':')?;
                    let second = parser.integer()?;
                    range_bits(first, second)
                } else {
                    vec![first]
                };
                parser.symbol(']')?;
                return Ok(bits
                    .into_iter()
                    .map(|bit| Bit::Net(format!("{}[{}]", name, bit)))
                    .collect());
            }
            match widths.get(&name) {
                Some(&(msb, lsb)) => Ok(range_bits(msb, lsb)
                    .into_iter()
                    .map(|bit| Bit::Net(format!("{}[{}]", name, bit)))
                    .collect()),
                None => Ok(vec![Bit::Net(name)]),
            }
        }
        other => {
            parser.pos -= 1;
            Err(parser.error(format!("expected a net, found {:?}", other)))
        }
    }
}

// ============================================================================
// Netlist against dump
// ============================================================================

struct Classes {
    parent: Vec<usize>,
    index: HashMap<String, usize>,
}

impl Classes {
    fn id(&mut self, name: &str) -> usize {
        if let Some(&id) = self.index.get(name) {
            return id;
        }
        let id = self.parent.len();
        self.parent.push(id);
        self.index.insert(name.to_string(), id);
        id
    }

    fn root(&mut self, mut id: usize) -> usize {
        while self.parent[id] != id {
            self.parent[id] = self.parent[self.parent[id]];
            id = self.parent[id];
        }
        id
    }

    fn join(&mut self, a: usize, b: usize) {
        let (a, b) = (self.root(a), self.root(b));
        if a != b {
            self.parent[a] = b;
        }
    }
}

fn stale(netlist: &Netlist, message: String) -> Failure {
    Failure::input(format!(
        "netlist is stale: {} ({} against the database dump)",
        message,
        netlist.file.display()
    ))
}

// Compares instances, masters and connectivity. Nets are matched by the pins
// they join rather than by name. Fill, tap and end-cap cells may be left out
// of the netlist, and pins on supply nets are compared only where the netlist
// ties them to a constant.
pub fn cross_check(design: &Design, netlist: &Netlist, library: &Library) -> Result<()> {
    if netlist.top != design.top {
        return Err(stale(
            netlist,
            format!(
                "top module {} where the database has {}",
                netlist.top, design.top
            ),
        ));
    }

    // instances and masters
    let mut listed = HashSet::new();
    for inst in &netlist.instances {
        let Some(index) = design.inst(&inst.name) else {
            return Err(stale(
                netlist,
                format!(
                    "instance {} (line {}) is not in the database",
                    inst.name, inst.line
                ),
            ));
        };
        if design.instances[index].master != inst.master {
            return Err(stale(
                netlist,
                format!(
                    "instance {} is {} in the netlist and {} in the database",
                    inst.name, inst.master, design.instances[index].master
                ),
            ));
        }
        if !listed.insert(index) {
            return Err(stale(
                netlist,
                format!("instance {} appears twice", inst.name),
            ));
        }
    }
    for index in design.live_instances() {
        let instance = &design.instances[index];
        if !listed.contains(&index)
            && !matches!(
                instance.class,
                InstClass::Fill | InstClass::Tap | InstClass::Endcap
            )
        {
            return Err(stale(
                netlist,
                format!(
                    "instance {} is in the database but not in the netlist",
                    instance.name
                ),
            ));
        }
    }

    // ports
    let mut port_dirs = HashMap::new();
    for (name, dir) in &netlist.ports {
        port_dirs.insert(name.clone(), *dir);
        let pin = design
            .find_pin(name)
            .filter(|&pin| design.pins[pin].inst.is_none());
        if pin.is_none() {
            let connected = netlist.instances.iter().any(|inst| {
                inst.connections
                    .iter()
                    .any(|(_, bits)| bits.contains(&Bit::Net(name.clone())))
            }) || netlist
                .assigns
                .iter()
                .any(|(a, b)| *a == Bit::Net(name.clone()) || *b == Bit::Net(name.clone()));
            if connected {
                return Err(stale(
                    netlist,
                    format!("port {} is not in the database", name),
                ));
            }
        }
    }
    for (pin, reference) in design.pins.iter().enumerate() {
        if reference.inst.is_none()
            && design.pin_net[pin] != NO_NET
            && !port_dirs.contains_key(&reference.pin)
        {
            return Err(stale(
                netlist,
                format!(
                    "port {} is in the database but not in the netlist",
                    reference.pin
                ),
            ));
        }
    }

    // pin to net class on the netlist side
    let mut classes = Classes {
        parent: Vec::new(),
        index: HashMap::new(),
    };
    let mut constants: HashMap<String, bool> = HashMap::new();
    let mut netlist_pins: Vec<(String, usize)> = Vec::new();
    for (a, b) in &netlist.assigns {
        if let (Bit::Net(a), Bit::Net(b)) = (a, b) {
            let (a, b) = (classes.id(a), classes.id(b));
            classes.join(a, b);
        }
    }
    for inst in &netlist.instances {
        let master = library.master(&inst.master);
        for (pin, bits) in &inst.connections {
            let names: Vec<String> = if bits.len() == 1 {
                vec![pin.clone()]
            } else {
                let prefix = format!("{}[", pin);
                let bus: Vec<String> = master
                    .and_then(|master| master.views.values().next())
                    .map(|view| {
                        view.pins
                            .iter()
                            .filter(|lib_pin| lib_pin.name.starts_with(&prefix))
                            .map(|lib_pin| lib_pin.name.clone())
                            .collect()
                    })
                    .unwrap_or_default();
                if bits.is_empty() {
                    Vec::new()
                } else if bus.len() != bits.len() {
                    return Err(Failure::input(format!(
                        "{}:{}: pin {} of {} takes {} bits, where its Liberty bus has {}",
                        netlist.file.display(),
                        inst.line,
                        pin,
                        inst.name,
                        bits.len(),
                        bus.len()
                    )));
                } else {
                    bus
                }
            };
            for (name, bit) in names.iter().zip(bits) {
                let key = format!("{}/{}", inst.name, name);
                match bit {
                    Bit::Constant(value) => drop(constants.insert(key, *value)),
                    Bit::Net(net) => {
                        let id = classes.id(net);
                        netlist_pins.push((key, id));
                    }
                }
            }
        }
    }
    for (name, _) in &netlist.ports {
        let id = classes.id(name);
        netlist_pins.push((name.clone(), id));
    }

    // the same pins on the same nets
    let mut class_net: HashMap<usize, usize> = HashMap::new();
    let mut net_class: HashMap<usize, usize> = HashMap::new();
    let mut compared = HashSet::new();
    for (key, id) in netlist_pins {
        let root = classes.root(id);
        let Some(pin) = design.find_pin(&key) else {
            if key.contains('/') {
                return Err(stale(
                    netlist,
                    format!("pin {} is not connected in the database", key),
                ));
            }
            continue;
        };
        let Some(net) = design.net_of(pin) else {
            return Err(stale(
                netlist,
                format!("pin {} is not connected in the database", key),
            ));
        };
        compared.insert(pin);
        match class_net.get(&root) {
            Some(&other) if other != net => {
                return Err(stale(
                    netlist,
                    format!(
                        "pin {} is on net {} in the database, apart from the other pins of its netlist net (on {})",
                        key, design.nets[net].name, design.nets[other].name
                    ),
                ))
            }
            _ => drop(class_net.insert(root, net)),
        }
        match net_class.get(&net) {
            Some(&other) if other != root => {
                return Err(stale(
                    netlist,
                    format!(
                        "net {} of the database joins pins that the netlist keeps on separate nets (at pin {})",
                        design.nets[net].name, key
                    ),
                ))
            }
            _ => drop(net_class.insert(net, root)),
        }
    }
    for (key, value) in &constants {
        let tied = design
            .find_pin(key)
            .and_then(|pin| design.net_of(pin))
            .map(|net| {
                let sigtype = design.nets[net].sigtype.as_str();
                (sigtype == "POWER" && *value) || (sigtype == "GROUND" && !*value)
            });
        if tied != Some(true) {
            return Err(stale(
                netlist,
                format!(
                    "pin {} is tied to {} in the netlist and not in the database",
                    key,
                    u8::from(*value)
                ),
            ));
        }
        if let Some(pin) = design.find_pin(key) {
            compared.insert(pin);
        }
    }
    for (pin, reference) in design.pins.iter().enumerate() {
        if compared.contains(&pin) || design.pin_net[pin] == NO_NET || is_supply(design, pin) {
            continue;
        }
        if let Some(inst) = reference.inst {
            if !listed.contains(&inst) {
                continue;
            }
        }
        return Err(stale(
            netlist,
            format!(
                "pin {} is connected in the database but not in the netlist",
                design.pin_name(pin)
            ),
        ));
    }
    Ok(())
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::liberty;
    use crate::model::Corner;

    fn cases() -> PathBuf {
        Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases")
    }

    pub fn tiny_library() -> Library {
        let sources = vec![liberty::Source {
            path: cases().join("liberty/tiny.lib"),
            corner: Some(Corner::Typical),
            from_pattern: false,
        }];
        let options = liberty::Options {
            require: vec![Corner::Typical],
            ..liberty::Options::default()
        };
        liberty::load(&sources, &options).unwrap().0
    }

    #[test]
    fn reads_dump() {
        let design = read_dump(&cases().join("design/dump")).unwrap();
        assert_eq!(design.top, "chain");
        assert_eq!(design.dbu, 1000);
        assert_eq!(design.core, [1080, 1080, 20000, 20000]);
        assert_eq!(design.instances.len(), 6);
        let buffer = design.inst("b1").unwrap();
        assert_eq!(design.instances[buffer].master, "BUFx2_ASAP7_75t_R");
        let net = design.net("n1").unwrap();
        let driver = design.driver(net).unwrap();
        assert_eq!(design.pin_name(driver), "b1/Y");
        let loads: Vec<String> = design
            .loads(net)
            .iter()
            .map(|&pin| design.pin_name(pin))
            .collect();
        assert_eq!(loads, vec!["b2/A", "u\\/x\\[0\\]/A"]);
        let port = design.find_pin("din").unwrap();
        assert!(design.is_driver(port));
        assert!(design.nets[design.net("din").unwrap()].has_port);
    }

    #[test]
    fn dump_errors_name_the_line() {
        let folder = std::env::temp_dir().join(format!("reclaim-dump-{}", std::process::id()));
        let _ = std::fs::remove_dir_all(&folder);
        std::fs::create_dir_all(&folder).unwrap();
        for name in ["header.tsv", "instances.tsv", "pins.tsv", "nets.tsv"] {
            std::fs::copy(cases().join("design/dump").join(name), folder.join(name)).unwrap();
        }
        let pins = std::fs::read_to_string(folder.join("pins.tsv")).unwrap();
        std::fs::write(
            folder.join("pins.tsv"),
            format!("{}b9\tA\tn1\tin\t0\n", pins),
        )
        .unwrap();
        let error = read_dump(&folder).unwrap_err();
        let lines = pins.lines().count() + 1;
        assert!(
            error
                .message
                .contains(&format!("pins.tsv:{}: instance b9", lines)),
            "{}",
            error.message
        );
        std::fs::write(folder.join("pins.tsv"), format!("{}b1\tA\tn1\n", pins)).unwrap();
        let error = read_dump(&folder).unwrap_err();
        assert!(
            error.message.contains("3 fields where the header has 5"),
            "{}",
            error.message
        );
        let _ = std::fs::remove_dir_all(&folder);
    }

    #[test]
    fn placement_and_routing_are_checked() {
        let mut design = read_dump(&cases().join("design/dump")).unwrap();
        check_placed(&design).unwrap();
        check_routed(&design).unwrap();

        // an unplaced filler is no fault, an unplaced buffer is
        let fill = design.inst("fill1").unwrap();
        design.instances[fill].status = "NONE".to_string();
        check_placed(&design).unwrap();
        for name in ["b2", "i1"] {
            let inst = design.inst(name).unwrap();
            design.instances[inst].status = "NONE".to_string();
        }
        let error = check_placed(&design).unwrap_err();
        assert_eq!(error.code, crate::EXIT_INPUT);
        assert_eq!(
            error.message,
            "database is not placed: instance b2 (BUFx2_ASAP7_75t_R) has status NONE, 2 cell(s) in all"
        );

        // n3 and n4 have one pin each and need no wire. n1 joins three
        // pins, and vias alone count as a route.
        let net = design.net("n1").unwrap();
        design.nets[net].wire_dbu = 0;
        check_routed(&design).unwrap();
        design.nets[net].vias = 0;
        let error = check_routed(&design).unwrap_err();
        assert_eq!(error.code, crate::EXIT_INPUT);
        assert_eq!(
            error.message,
            "database is not routed: net n1 joins 3 pins and has no wire, 1 net(s) in all"
        );
    }

    #[test]
    fn netlist_matches_dump() {
        let library = tiny_library();
        let design = read_dump(&cases().join("design/dump")).unwrap();
        let netlist = read_netlist(&cases().join("design/chain.v"), None).unwrap();
        assert_eq!(netlist.instances.len(), 5);
        cross_check(&design, &netlist, &library).unwrap();
    }

    #[test]
    fn stale_netlists_are_caught() {
        let library = tiny_library();
        let design = read_dump(&cases().join("design/dump")).unwrap();
        let text = std::fs::read_to_string(cases().join("design/chain.v")).unwrap();
        let folder = std::env::temp_dir().join(format!("reclaim-stale-{}", std::process::id()));
        std::fs::create_dir_all(&folder).unwrap();
        let cases = [
            (
                text.replace("BUFx2_ASAP7_75t_R b2", "BUFx4_ASAP7_75t_R b2"),
                "b2 is BUFx4",
            ),
            (text.replace(".A(n1), .Y(n2)", ".A(din), .Y(n2)"), "net"),
            (
                text.replace("BUFx2_ASAP7_75t_R b2 (.A(n1), .Y(n2));", ""),
                "b2 is in the database",
            ),
            (
                text.replace("INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R"),
                "is NAND2xp5",
            ),
        ];
        for (variant, expected) in cases {
            let file = folder.join("stale.v");
            std::fs::write(&file, variant).unwrap();
            let netlist = read_netlist(&file, None).unwrap();
            let error = cross_check(&design, &netlist, &library).unwrap_err();
            assert!(
                error.message.starts_with("netlist is stale: "),
                "{}",
                error.message
            );
            assert!(error.message.contains(expected), "{}", error.message);
        }
        let _ = std::fs::remove_dir_all(&folder);
    }

    #[test]
    fn escaped_names() {
        assert_eq!(database_name("u_core/n[3]"), "u_core\\/n\\[3\\]");
        assert_eq!(constant_bits("2'b10"), Some(vec![true, false]));
        assert_eq!(constant_bits("1'b0"), Some(vec![false]));
    }

    #[test]
    fn edits_in_memory() {
        let library = tiny_library();
        let mut design = read_dump(&cases().join("design/dump")).unwrap();
        let swap = Edit::Swap {
            inst: "b1".into(),
            old: "BUFx2_ASAP7_75t_R".into(),
            new: "BUFx2_ASAP7_75t_SL".into(),
        };
        design.apply(&library, &swap).unwrap();
        assert!(design
            .apply(&library, &swap)
            .unwrap_err()
            .contains("has master BUFx2_ASAP7_75t_SL"));

        let remove = Edit::RemoveBuffer {
            inst: "b2".into(),
            master: "BUFx2_ASAP7_75t_R".into(),
            kept_net: "n1".into(),
            removed_net: "n2".into(),
        };
        design.apply(&library, &remove).unwrap();
        assert!(design.inst("b2").is_none());
        assert!(design.net("n2").is_none());
        let n1 = design.net("n1").unwrap();
        let loads: Vec<String> = design
            .loads(n1)
            .iter()
            .map(|&pin| design.pin_name(pin))
            .collect();
        assert_eq!(loads, vec!["u\\/x\\[0\\]/A", "i1/A"]);

        let insert = Edit::InsertBuffer {
            inst: "rc_buf1".into(),
            master: "BUFx4_ASAP7_75t_R".into(),
            x: 5000,
            y: 2160,
            orient: "R0".into(),
            driving_net: "n1".into(),
            new_net: "rc_net1".into(),
            loads: vec!["i1/A".into()],
        };
        design.apply(&library, &insert).unwrap();
        assert!(design
            .apply(&library, &insert)
            .unwrap_err()
            .contains("already exists"));
        let new_net = design.net("rc_net1").unwrap();
        assert_eq!(
            design.pin_name(design.driver(new_net).unwrap()),
            "rc_buf1/Y"
        );
        assert_eq!(
            design.net_of(design.find_pin("rc_buf1/A").unwrap()),
            Some(n1)
        );

        let bad = Edit::InsertBuffer {
            inst: "rc_buf2".into(),
            master: "BUFx4_ASAP7_75t_R".into(),
            x: 0,
            y: 0,
            orient: "R0".into(),
            driving_net: "n1".into(),
            new_net: "rc_net2".into(),
            loads: vec!["i1/A".into()],
        };
        assert!(design
            .apply(&library, &bad)
            .unwrap_err()
            .contains("not on net n1"));
        assert!(design.inst("rc_buf2").is_none());
    }

    #[test]
    fn macro_buses_follow_liberty_bit_order() {
        let sources = vec![liberty::Source {
            path: cases().join("liberty/macro.lib"),
            corner: None,
            from_pattern: false,
        }];
        let library = liberty::load(&sources, &liberty::Options::default())
            .unwrap()
            .0;
        let folder = std::env::temp_dir().join(format!("reclaim-bus-{}", std::process::id()));
        let _ = std::fs::remove_dir_all(&folder);
        std::fs::create_dir_all(&folder).unwrap();
        let dump = folder.join("dump");
        std::fs::create_dir_all(&dump).unwrap();
        std::fs::copy(
            cases().join("design/dump/header.tsv"),
            dump.join("header.tsv"),
        )
        .unwrap();
        std::fs::write(
            dump.join("instances.tsv"),
            "name\tmaster\tx\ty\torient\tstatus\tdont_touch\tclass\twidth\theight\n\
             ram0\tram_4x2\t0\t0\tR0\tFIXED\t0\tBLOCK\t8360\t42000\n",
        )
        .unwrap();
        std::fs::write(
            dump.join("nets.tsv"),
            "name\tsigtype\tdont_touch\tspecial\twire_dbu\tvias\thas_port\n\
             clk\tCLOCK\t0\t0\t0\t0\t1\nq[1]\tSIGNAL\t0\t0\t0\t0\t1\nq[0]\tSIGNAL\t0\t0\t0\t0\t1\n",
        )
        .unwrap();
        let pins = "inst\tpin\tnet\tdir\tclock\n\
             -\tclk\tclk\tin\t1\n-\tq[1]\tq[1]\tout\t0\n-\tq[0]\tq[0]\tout\t0\n\
             ram0\tclk\tclk\tin\t1\nram0\tdout[1]\tq[1]\tout\t0\nram0\tdout[0]\tq[0]\tout\t0\n";
        std::fs::write(dump.join("pins.tsv"), pins).unwrap();
        let header = std::fs::read_to_string(dump.join("header.tsv")).unwrap();
        std::fs::write(dump.join("header.tsv"), header.replace("chain", "top")).unwrap();
        let design = read_dump(&dump).unwrap();

        let verilog = "module top (clk, q);\n input clk;\n output [1:0] q;\n \
                       ram_4x2 ram0 (.clk(clk), .dout({q[1], q[0]}));\nendmodule\n";
        let file = folder.join("top.v");
        std::fs::write(&file, verilog).unwrap();
        cross_check(&design, &read_netlist(&file, None).unwrap(), &library).unwrap();

        std::fs::write(&file, verilog.replace(".dout({q[1], q[0]})", ".dout(q)")).unwrap();
        cross_check(&design, &read_netlist(&file, None).unwrap(), &library).unwrap();

        std::fs::write(&file, verilog.replace("{q[1], q[0]}", "{q[0], q[1]}")).unwrap();
        let error =
            cross_check(&design, &read_netlist(&file, None).unwrap(), &library).unwrap_err();
        assert!(
            error.message.starts_with("netlist is stale: "),
            "{}",
            error.message
        );
        let _ = std::fs::remove_dir_all(&folder);
    }
}
