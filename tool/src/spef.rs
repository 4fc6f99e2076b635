// ----------------------------------------------------------------------------
// spef.rs : SPEF reader, writer and RC reductions
// ----------------------------------------------------------------------------

use std::collections::{HashMap, HashSet, VecDeque};
use std::fmt::Write as _;
use std::path::Path;

use crate::model::PinDir;
use crate::{Failure, Result};

// ============================================================================
// Net parasitics
// ============================================================================

// Caps are held in fF and resistances in kilohms, so R times C is in ps.
#[derive(Clone, Debug, PartialEq)]
pub enum NodeKind {
    Pin { inst: String, pin: String },
    Port(String),
    Internal,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Node {
    pub name: String,
    pub kind: NodeKind,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Conn {
    pub node: usize,
    pub dir: PinDir,
}

#[derive(Clone, Debug, PartialEq)]
pub struct NetRc {
    pub name: String,
    pub declared_cap: f64,
    pub nodes: Vec<Node>,
    pub conns: Vec<Conn>,
    pub ground: Vec<(usize, f64)>,
    // node of this net, node of the other net, cap
    pub coupling: Vec<(usize, String, f64)>,
    pub res: Vec<(usize, usize, f64)>,
    index: HashMap<String, usize>,
    next_internal: usize,
}

impl NetRc {
    pub fn new(name: &str) -> NetRc {
        NetRc {
            name: name.to_string(),
            declared_cap: 0.0,
            nodes: Vec::new(),
            conns: Vec::new(),
            ground: Vec::new(),
            coupling: Vec::new(),
            res: Vec::new(),
            index: HashMap::new(),
            next_internal: 1,
        }
    }

    pub fn find(&self, name: &str) -> Option<usize> {
        self.index.get(name).copied()
    }

    fn add_node(&mut self, name: String, kind: NodeKind) -> usize {
        if let Some(&index) = self.index.get(&name) {
            if kind != NodeKind::Internal {
                self.nodes[index].kind = kind;
            }
            return index;
        }
        if let Some(number) = name
            .strip_prefix(&format!("{}:", self.name))
            .and_then(|rest| rest.parse::<usize>().ok())
        {
            self.next_internal = self.next_internal.max(number + 1);
        }
        let index = self.nodes.len();
        self.index.insert(name.clone(), index);
        self.nodes.push(Node { name, kind });
        index
    }

    // A pin node is named INST:PIN, as SPEF writes it.
    pub fn pin_node(&mut self, inst: &str, pin: &str, dir: PinDir) -> usize {
        let node = self.add_node(
            format!("{}:{}", inst, pin),
            NodeKind::Pin {
                inst: inst.to_string(),
                pin: pin.to_string(),
            },
        );
        self.connect(node, dir);
        node
    }

    pub fn port_node(&mut self, port: &str, dir: PinDir) -> usize {
        let node = self.add_node(port.to_string(), NodeKind::Port(port.to_string()));
        self.connect(node, dir);
        node
    }

    fn connect(&mut self, node: usize, dir: PinDir) {
        if let Some(conn) = self.conns.iter_mut().find(|conn| conn.node == node) {
            conn.dir = dir;
        } else {
            self.conns.push(Conn { node, dir });
        }
    }

    pub fn internal_node(&mut self) -> usize {
        loop {
            let name = format!("{}:{}", self.name, self.next_internal);
            self.next_internal += 1;
            if !self.index.contains_key(&name) {
                return self.add_node(name, NodeKind::Internal);
            }
        }
    }

    pub fn add_cap(&mut self, node: usize, cap: f64) {
        self.ground.push((node, cap));
    }

    pub fn add_res(&mut self, from: usize, to: usize, res: f64) {
        self.res.push((from, to, res));
    }

    // Ground and coupling caps, coupling taken as grounded.
    pub fn total_cap(&self) -> f64 {
        self.ground.iter().map(|(_, cap)| cap).sum::<f64>()
            + self.coupling.iter().map(|(_, _, cap)| cap).sum::<f64>()
    }

    pub fn total_res(&self) -> f64 {
        self.res.iter().map(|(_, _, res)| res).sum()
    }

    // The node of an instance output or an input port.
    pub fn driver(&self) -> Option<usize> {
        self.conns
            .iter()
            .find(|conn| match self.nodes[conn.node].kind {
                NodeKind::Port(_) => conn.dir == PinDir::Input,
                _ => conn.dir == PinDir::Output,
            })
            .map(|conn| conn.node)
    }

    pub fn loads(&self) -> Vec<usize> {
        let driver = self.driver();
        self.conns
            .iter()
            .map(|conn| conn.node)
            .filter(|node| Some(*node) != driver)
            .collect()
    }

    // The design's name of a pin node: INST/PIN, or the port.
    pub fn pin_name(&self, node: usize) -> String {
        match &self.nodes[node].kind {
            NodeKind::Pin { inst, pin } => format!("{}/{}", inst, pin),
            NodeKind::Port(port) => port.clone(),
            NodeKind::Internal => self.nodes[node].name.clone(),
        }
    }
}

#[derive(Clone, Debug, Default)]
pub struct Spef {
    pub design: String,
    pub nets: Vec<NetRc>,
    pub by_name: HashMap<String, usize>,
}

impl Spef {
    pub fn net(&self, name: &str) -> Option<&NetRc> {
        self.by_name.get(name).map(|&index| &self.nets[index])
    }
}

// ============================================================================
// Reader
// ============================================================================

// One file unit in ps, fF and kilohms.
#[derive(Clone, Copy, Debug, PartialEq)]
pub struct Units {
    pub time: f64,
    pub cap: f64,
    pub res: f64,
}

// Only the unit names of IEEE 1481 are taken. Others, such as MOHM, which
// one tool reads as milliohm and another as megaohm, are refused rather
// than guessed.
const TIME_UNITS: [(&str, f64); 2] = [("NS", 1e3), ("PS", 1.0)];
const CAP_UNITS: [(&str, f64); 2] = [("PF", 1e3), ("FF", 1.0)];
const RES_UNITS: [(&str, f64); 2] = [("OHM", 1e-3), ("KOHM", 1.0)];

// Design name and units of a SPEF header, each with its line number.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct Header {
    pub design: Option<(String, usize)>,
    pub time: Option<(f64, usize)>,
    pub cap: Option<(f64, usize)>,
    pub res: Option<(f64, usize)>,
}

impl Header {
    // Takes a *DESIGN or unit line, and tells whether it was one.
    fn take(&mut self, tokens: &[&str], number: usize, file: &Path) -> Result<bool> {
        let (slot, table) = match tokens[0] {
            "*DESIGN" => {
                let name = tokens.get(1).unwrap_or(&"").trim_matches('"');
                self.design = Some((name.to_string(), number));
                return Ok(true);
            }
            "*T_UNIT" => (&mut self.time, &TIME_UNITS),
            "*C_UNIT" => (&mut self.cap, &CAP_UNITS),
            "*R_UNIT" => (&mut self.res, &RES_UNITS),
            _ => return Ok(false),
        };
        let scale = match tokens {
            [_, value, name] => value
                .parse::<f64>()
                .ok()
                .filter(|count| count.is_finite() && *count > 0.0)
                .and_then(|count| {
                    table
                        .iter()
                        .find(|(unit, _)| unit.eq_ignore_ascii_case(name))
                        .map(|(_, size)| count * size)
                }),
            _ => None,
        };
        let Some(scale) = scale else {
            let names: Vec<&str> = table.iter().map(|(unit, _)| *unit).collect();
            return Err(Failure::input(format!(
                "{}:{}: {} is not supported, only a positive count of {} is read",
                file.display(),
                number,
                tokens.join(" "),
                names.join(" or ")
            )));
        };
        *slot = Some((scale, number));
        Ok(true)
    }

    // The units, once the header has named all three.
    pub fn units(&self, file: &Path) -> Result<Units> {
        let missing = |name: &str| {
            Failure::input(format!(
                "{}: the header has no {} line",
                file.display(),
                name
            ))
        };
        Ok(Units {
            time: self.time.ok_or_else(|| missing("*T_UNIT"))?.0,
            cap: self.cap.ok_or_else(|| missing("*C_UNIT"))?.0,
            res: self.res.ok_or_else(|| missing("*R_UNIT"))?.0,
        })
    }
}

#[derive(Clone, Copy, PartialEq)]
enum Section {
    Header,
    NameMap,
    Ports,
    Conn,
    Cap,
    Res,
    Skip,
}

fn resolve<'a>(
    map: &'a HashMap<u64, String>,
    token: &'a str,
) -> std::result::Result<std::borrow::Cow<'a, str>, String> {
    let Some(rest) = token.strip_prefix('*') else {
        return Ok(std::borrow::Cow::Borrowed(token));
    };
    let digits = rest
        .find(|c: char| !c.is_ascii_digit())
        .unwrap_or(rest.len());
    if digits == 0 {
        return Ok(std::borrow::Cow::Borrowed(token));
    }
    let number: u64 = rest[..digits]
        .parse()
        .map_err(|_| format!("bad name index {}", token))?;
    let name = map
        .get(&number)
        .ok_or_else(|| format!("name *{} is not in the name map", number))?;
    if digits == rest.len() {
        Ok(std::borrow::Cow::Borrowed(name.as_str()))
    } else {
        Ok(std::borrow::Cow::Owned(format!(
            "{}{}",
            name,
            &rest[digits..]
        )))
    }
}

// INST:PIN split at the last delimiter that no backslash escapes.
fn split_pin(name: &str, delimiter: char) -> Option<(&str, &str)> {
    let bytes = name.as_bytes();
    let mut index = bytes.len();
    while index > 0 {
        index -= 1;
        if bytes[index] as char == delimiter && (index == 0 || bytes[index - 1] != b'\\') {
            return Some((&name[..index], &name[index + 1..]));
        }
    }
    None
}

// SPEF escapes every character outside letters, digits and '_', while the
// database escapes only brackets, the divider and the backslash. Names are
// held in the database's form.
pub fn design_name(spef_name: &str) -> String {
    let mut name = String::with_capacity(spef_name.len());
    let mut chars = spef_name.chars();
    while let Some(c) = chars.next() {
        if c == '\\' {
            match chars.next() {
                Some(next) if matches!(next, '[' | ']' | '/' | '\\') => {
                    name.push('\\');
                    name.push(next);
                }
                Some(next) => name.push(next),
                None => name.push('\\'),
            }
        } else {
            name.push(c);
        }
    }
    name
}

pub fn spef_name(design_name: &str) -> String {
    let mut name = String::with_capacity(design_name.len() + 8);
    let mut chars = design_name.chars();
    while let Some(c) = chars.next() {
        if c == '\\' {
            name.push('\\');
            if let Some(next) = chars.next() {
                name.push(next);
            }
        } else if c.is_ascii_alphanumeric() || matches!(c, '_' | '[' | ']' | '/') {
            name.push(c);
        } else {
            name.push('\\');
            name.push(c);
        }
    }
    name
}

fn node_spef_name(node: &Node) -> String {
    match &node.kind {
        NodeKind::Pin { inst, pin } => format!("{}:{}", spef_name(inst), spef_name(pin)),
        _ => match split_pin(&node.name, ':') {
            Some((net, index)) if index.chars().all(|c| c.is_ascii_digit()) => {
                format!("{}:{}", spef_name(net), index)
            }
            _ => spef_name(&node.name),
        },
    }
}

// A node name in the database's form: INST:PIN, NET:N or a port.
fn node_design_name(raw: &str, delimiter: char) -> String {
    match split_pin(raw, delimiter) {
        Some((head, tail)) => format!("{}:{}", design_name(head), design_name(tail)),
        None => design_name(raw),
    }
}

fn dir_of(text: &str) -> Option<PinDir> {
    match text {
        "I" => Some(PinDir::Input),
        "O" => Some(PinDir::Output),
        "B" => Some(PinDir::Inout),
        _ => None,
    }
}

fn read_text(file: &Path) -> Result<String> {
    let bytes = std::fs::read(file)
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
    if bytes.starts_with(&[0x1f, 0x8b]) {
        let mut out = String::new();
        std::io::Read::read_to_string(
            &mut flate2::read::MultiGzDecoder::new(bytes.as_slice()),
            &mut out,
        )
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))?;
        Ok(out)
    } else {
        String::from_utf8(bytes)
            .map_err(|_| Failure::input(format!("{}: not UTF-8 text", file.display())))
    }
}

pub fn read(file: &Path) -> Result<Spef> {
    parse(&read_text(file)?, file)
}

// Header and net names of a SPEF, the names in the database's form, read
// from the header, the name map and the *D_NET lines only.
#[derive(Clone, Debug, Default)]
pub struct Outline {
    pub header: Header,
    pub units: Option<Units>,
    pub nets: HashSet<String>,
}

pub fn outline(file: &Path) -> Result<Outline> {
    let text = read_text(file)?;
    let mut map: HashMap<u64, String> = HashMap::new();
    let mut in_map = false;
    let mut outline = Outline::default();
    for (index, raw) in text.lines().enumerate() {
        let error = |message: String| {
            Failure::input(format!("{}:{}: {}", file.display(), index + 1, message))
        };
        let line = raw.split("//").next().unwrap_or("");
        let tokens: Vec<&str> = line.split_whitespace().collect();
        let Some(&first) = tokens.first() else {
            continue;
        };
        if outline.units.is_none() && outline.header.take(&tokens, index + 1, file)? {
            continue;
        }
        if first == "*NAME_MAP" {
            in_map = true;
        } else if first == "*D_NET" {
            in_map = false;
            if outline.units.is_none() {
                outline.units = Some(outline.header.units(file)?);
            }
            let name = tokens
                .get(1)
                .ok_or_else(|| error("*D_NET names no net".to_string()))?;
            outline
                .nets
                .insert(design_name(&resolve(&map, name).map_err(error)?));
        } else if in_map {
            match (
                first
                    .strip_prefix('*')
                    .and_then(|digits| digits.parse::<u64>().ok()),
                tokens.get(1),
            ) {
                (Some(number), Some(name)) => {
                    map.insert(number, name.to_string());
                }
                _ if first.starts_with('*') => in_map = false,
                _ => return Err(error("a name map line holds *INDEX NAME".to_string())),
            }
        }
    }
    if outline.units.is_none() {
        outline.units = Some(outline.header.units(file)?);
    }
    Ok(outline)
}

pub fn parse(text: &str, file: &Path) -> Result<Spef> {
    let mut spef = Spef::default();
    let mut header = Header::default();
    let mut header_read = false;
    let mut units = Units {
        time: 1.0,
        cap: 1.0,
        res: 1.0,
    };
    let mut delimiter = ':';
    let mut map: HashMap<u64, String> = HashMap::new();
    let mut section = Section::Header;
    let mut net: Option<NetRc> = None;
    let mut seen_spef = false;

    for (index, raw) in text.lines().enumerate() {
        let number = index + 1;
        let error =
            |message: String| Failure::input(format!("{}:{}: {}", file.display(), number, message));
        let line = match raw.find("//") {
            Some(at) => &raw[..at],
            None => raw,
        };
        let tokens: Vec<&str> = line.split_whitespace().collect();
        let Some(&first) = tokens.first() else {
            continue;
        };

        if first.starts_with('*') && !first[1..].starts_with(|c: char| c.is_ascii_digit()) {
            if !header_read && header.take(&tokens, number, file)? {
                continue;
            }
            match first {
                "*SPEF" => seen_spef = true,
                "*DATE" | "*VENDOR" | "*PROGRAM" | "*VERSION" | "*DESIGN_FLOW" | "*DIVIDER"
                | "*BUS_DELIMITER" | "*L_UNIT" => {}
                "*DELIMITER" => {
                    delimiter = tokens
                        .get(1)
                        .and_then(|token| token.chars().next())
                        .ok_or_else(|| error("*DELIMITER has no character".to_string()))?
                }
                "*NAME_MAP" => section = Section::NameMap,
                "*PORTS" => section = Section::Ports,
                "*POWER_NETS"
                | "*GROUND_NETS"
                | "*DEFINE"
                | "*PDEFINE"
                | "*VARIATION_PARAMETERS" => section = Section::Skip,
                "*D_NET" => {
                    if net.is_some() {
                        return Err(error("*D_NET inside another net".to_string()));
                    }
                    let [_, name, cap] = tokens.as_slice() else {
                        return Err(error("*D_NET needs a net and its total cap".to_string()));
                    };
                    if !header_read {
                        units = header.units(file)?;
                        header_read = true;
                    }
                    let name = design_name(&resolve(&map, name).map_err(error)?);
                    let mut rc = NetRc::new(&name);
                    rc.declared_cap = cap
                        .parse::<f64>()
                        .map_err(|_| error(format!("total cap '{}' is not a number", cap)))?
                        * units.cap;
                    net = Some(rc);
                    section = Section::Header;
                }
                "*R_NET" | "*D_PNET" | "*R_PNET" => {
                    return Err(error(format!("{} nets are not supported", first)));
                }
                "*CONN" => section = Section::Conn,
                "*CAP" => section = Section::Cap,
                "*RES" => section = Section::Res,
                "*INDUC" => section = Section::Skip,
                "*END" => {
                    let done = net
                        .take()
                        .ok_or_else(|| error("*END outside a net".to_string()))?;
                    if spef
                        .by_name
                        .insert(done.name.clone(), spef.nets.len())
                        .is_some()
                    {
                        return Err(error(format!("net {} appears twice", done.name)));
                    }
                    spef.nets.push(done);
                    section = Section::Header;
                }
                "*P" | "*I" | "*N" if section == Section::Conn => {
                    let rc = net
                        .as_mut()
                        .ok_or_else(|| error("*CONN outside a net".to_string()))?;
                    let name =
                        resolve(&map, tokens.get(1).copied().unwrap_or("")).map_err(error)?;
                    if first == "*N" {
                        rc.add_node(node_design_name(&name, delimiter), NodeKind::Internal);
                        continue;
                    }
                    let dir = tokens.get(2).and_then(|text| dir_of(text)).ok_or_else(|| {
                        error(format!("connection {} has no direction I, O or B", name))
                    })?;
                    if first == "*P" {
                        rc.port_node(&design_name(&name), dir);
                    } else {
                        let (inst, pin) = split_pin(&name, delimiter)
                            .ok_or_else(|| error(format!("pin {} has no delimiter", name)))?;
                        rc.pin_node(&design_name(inst), &design_name(pin), dir);
                    }
                }
                _ => return Err(error(format!("{} is not read here", first))),
            }
            continue;
        }

        match section {
            Section::NameMap => {
                let [key, name] = tokens.as_slice() else {
                    return Err(error("a name map line holds *INDEX NAME".to_string()));
                };
                let number = key
                    .strip_prefix('*')
                    .and_then(|digits| digits.parse::<u64>().ok())
                    .ok_or_else(|| error(format!("name index '{}'", key)))?;
                map.insert(number, name.to_string());
            }
            Section::Ports | Section::Skip => {}
            Section::Cap => {
                let rc = net
                    .as_mut()
                    .ok_or_else(|| error("*CAP outside a net".to_string()))?;
                let value = |token: &str| -> Result<f64> {
                    token
                        .parse::<f64>()
                        .map(|cap| cap * units.cap)
                        .map_err(|_| error(format!("cap '{}' is not a number", token)))
                };
                match tokens.as_slice() {
                    [_, node, cap] => {
                        let name =
                            node_design_name(&resolve(&map, node).map_err(error)?, delimiter);
                        let node = node_of(rc, name);
                        rc.add_cap(node, value(cap)?);
                    }
                    [_, node, other, cap] => {
                        let name =
                            node_design_name(&resolve(&map, node).map_err(error)?, delimiter);
                        let other =
                            node_design_name(&resolve(&map, other).map_err(error)?, delimiter);
                        let cap = value(cap)?;
                        // Either end may be the other net's node.
                        let (own, far) = if belongs(rc, &name) || !belongs(rc, &other) {
                            (name, other)
                        } else {
                            (other, name)
                        };
                        let node = node_of(rc, own);
                        rc.coupling.push((node, far, cap));
                    }
                    _ => return Err(error("a cap line holds ID NODE [NODE] CAP".to_string())),
                }
            }
            Section::Res => {
                let rc = net
                    .as_mut()
                    .ok_or_else(|| error("*RES outside a net".to_string()))?;
                let [_, from, to, res] = tokens.as_slice() else {
                    return Err(error("a resistor line holds ID NODE NODE RES".to_string()));
                };
                let from = node_design_name(&resolve(&map, from).map_err(error)?, delimiter);
                let to = node_design_name(&resolve(&map, to).map_err(error)?, delimiter);
                let res = res
                    .parse::<f64>()
                    .map_err(|_| error(format!("resistance '{}' is not a number", res)))?
                    * units.res;
                let from = node_of(rc, from);
                let to = node_of(rc, to);
                rc.add_res(from, to, res);
            }
            Section::Conn | Section::Header => {
                return Err(error(format!("'{}' is not read here", line.trim())));
            }
        }
    }
    if !seen_spef {
        return Err(Failure::input(format!(
            "{}: no *SPEF header",
            file.display()
        )));
    }
    if net.is_some() {
        return Err(Failure::input(format!(
            "{}: the last net has no *END",
            file.display()
        )));
    }
    if !header_read {
        header.units(file)?;
    }
    spef.design = header.design.map(|(name, _)| name).unwrap_or_default();
    Ok(spef)
}

fn belongs(rc: &NetRc, name: &str) -> bool {
    rc.find(name).is_some() || split_pin(name, ':').is_some_and(|(head, _)| head == rc.name)
}

fn node_of(rc: &mut NetRc, name: String) -> usize {
    match rc.find(&name) {
        Some(node) => node,
        None => rc.add_node(name, NodeKind::Internal),
    }
}

// ============================================================================
// Writer
// ============================================================================

// Eight significant digits, without trailing zeros.
fn number(value: f64) -> String {
    if value == 0.0 || !value.is_finite() {
        return "0".to_string();
    }
    let decimals = (7 - value.abs().log10().floor() as i32).clamp(0, 15) as usize;
    let text = format!("{:.*}", decimals, value);
    let text = if text.contains('.') {
        text.trim_end_matches('0').trim_end_matches('.')
    } else {
        &text
    };
    if text == "-0" {
        "0".to_string()
    } else {
        text.to_string()
    }
}

// A partial SPEF for the given nets. Coupling caps are written grounded, so
// no net refers to a node outside the file.
pub fn format(design: &str, nets: &[&NetRc]) -> String {
    let mut text = String::new();
    // OpenSTA wants every header line, in this order.
    let _ = writeln!(text, "*SPEF \"ieee 1481-1999\"");
    let _ = writeln!(text, "*DESIGN \"{}\"", design);
    let _ = writeln!(text, "*DATE \"\"");
    let _ = writeln!(text, "*VENDOR \"reclaim\"");
    let _ = writeln!(text, "*PROGRAM \"reclaim\"");
    let _ = writeln!(text, "*VERSION \"1\"");
    let _ = writeln!(text, "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"");
    let _ = writeln!(text, "*DIVIDER /");
    let _ = writeln!(text, "*DELIMITER :");
    let _ = writeln!(text, "*BUS_DELIMITER [ ]");
    let _ = writeln!(text, "*T_UNIT 1 PS");
    let _ = writeln!(text, "*C_UNIT 1 FF");
    let _ = writeln!(text, "*R_UNIT 1 KOHM");
    let _ = writeln!(text, "*L_UNIT 1 HENRY");
    for net in nets {
        let _ = writeln!(
            text,
            "\n*D_NET {} {}",
            spef_name(&net.name),
            number(net.total_cap())
        );
        let _ = writeln!(text, "*CONN");
        for conn in &net.conns {
            let node = &net.nodes[conn.node];
            let dir = match conn.dir {
                PinDir::Input => "I",
                PinDir::Output => "O",
                PinDir::Inout => "B",
            };
            let kind = if matches!(node.kind, NodeKind::Port(_)) {
                "*P"
            } else {
                "*I"
            };
            let _ = writeln!(text, "{} {} {}", kind, node_spef_name(node), dir);
        }
        let mut caps: Vec<f64> = vec![0.0; net.nodes.len()];
        for &(node, cap) in &net.ground {
            caps[node] += cap;
        }
        for (node, _, cap) in &net.coupling {
            caps[*node] += cap;
        }
        let _ = writeln!(text, "*CAP");
        let mut id = 1;
        for (node, cap) in caps.iter().enumerate() {
            if *cap != 0.0 {
                let _ = writeln!(
                    text,
                    "{} {} {}",
                    id,
                    node_spef_name(&net.nodes[node]),
                    number(*cap)
                );
                id += 1;
            }
        }
        let _ = writeln!(text, "*RES");
        for (id, (from, to, res)) in net.res.iter().enumerate() {
            let _ = writeln!(
                text,
                "{} {} {} {}",
                id + 1,
                node_spef_name(&net.nodes[*from]),
                node_spef_name(&net.nodes[*to]),
                number(*res)
            );
        }
        let _ = writeln!(text, "*END");
    }
    text
}

pub fn write(file: &Path, design: &str, nets: &[&NetRc]) -> Result<()> {
    std::fs::write(file, format(design, nets))
        .map_err(|error| Failure::input(format!("{}: {}", file.display(), error)))
}

// ============================================================================
// Splice for a removed buffer
// ============================================================================

// The kept net after a buffer between `upstream` and `downstream` is removed:
// both trees joined at one node where the buffer's pins were. The buffer's
// pins leave the net, and the downstream internal nodes are renumbered into
// the upstream net.
pub fn splice_remove_buffer(
    upstream: &NetRc,
    downstream: &NetRc,
    inst: &str,
    input: &str,
    output: &str,
) -> std::result::Result<NetRc, String> {
    let input_name = format!("{}:{}", inst, input);
    let output_name = format!("{}:{}", inst, output);
    if upstream.find(&input_name).is_none() {
        return Err(format!("net {} has no node {}", upstream.name, input_name));
    }
    if downstream.find(&output_name).is_none() {
        return Err(format!(
            "net {} has no node {}",
            downstream.name, output_name
        ));
    }
    let mut merged = NetRc::new(&upstream.name);
    let mut upstream_map = vec![0usize; upstream.nodes.len()];
    for (index, node) in upstream.nodes.iter().enumerate() {
        if node.name == input_name {
            continue;
        }
        upstream_map[index] = merged.add_node(node.name.clone(), node.kind.clone());
    }
    let junction = merged.internal_node();
    upstream_map[upstream.find(&input_name).unwrap()] = junction;

    let mut downstream_map = vec![0usize; downstream.nodes.len()];
    for (index, node) in downstream.nodes.iter().enumerate() {
        downstream_map[index] = if node.name == output_name {
            junction
        } else if node.kind == NodeKind::Internal {
            merged.internal_node()
        } else {
            merged.add_node(node.name.clone(), node.kind.clone())
        };
    }

    for (source, map, skip) in [
        (upstream, &upstream_map, &input_name),
        (downstream, &downstream_map, &output_name),
    ] {
        for conn in &source.conns {
            if &source.nodes[conn.node].name != skip {
                merged.connect(map[conn.node], conn.dir);
            }
        }
        for &(node, cap) in &source.ground {
            merged.add_cap(map[node], cap);
        }
        for (node, far, cap) in &source.coupling {
            merged.coupling.push((map[*node], far.clone(), *cap));
        }
        for &(from, to, res) in &source.res {
            merged.add_res(map[from], map[to], res);
        }
    }
    merged.declared_cap = merged.total_cap();
    Ok(merged)
}

// ============================================================================
// Pi model and Elmore delays
// ============================================================================

#[derive(Clone, Debug, PartialEq)]
pub struct Reduced {
    pub net: String,
    pub driver: String,
    // pi model seen from the driver: near cap, resistance, far cap
    pub c_near: f64,
    pub r: f64,
    pub c_far: f64,
    // Elmore delay from the driver to each load pin, ps
    pub elmore: Vec<(String, f64)>,
    // resistors left out because they close a loop
    pub loops: usize,
    // nodes that no resistor reaches from the driver; their cap is lumped at it
    pub floating: usize,
}

// Moments of the driving-point admittance (O'Brien and Savarino), with the
// tree's loops cut at the resistors found last in a breadth-first walk.
pub fn reduce(net: &NetRc) -> std::result::Result<Reduced, String> {
    let driver = net
        .driver()
        .ok_or_else(|| format!("net {} has no driver", net.name))?;
    let count = net.nodes.len();
    let mut caps = vec![0.0; count];
    for &(node, cap) in &net.ground {
        caps[node] += cap;
    }
    for (node, _, cap) in &net.coupling {
        caps[*node] += cap;
    }
    let mut adjacent: Vec<Vec<(usize, f64)>> = vec![Vec::new(); count];
    for &(from, to, res) in &net.res {
        adjacent[from].push((to, res));
        adjacent[to].push((from, res));
    }

    // breadth-first tree
    let mut parent = vec![usize::MAX; count];
    let mut edge = vec![0.0; count];
    let mut order = Vec::with_capacity(count);
    let mut seen = vec![false; count];
    let mut queue = VecDeque::new();
    seen[driver] = true;
    queue.push_back(driver);
    let mut tree_edges = 0;
    while let Some(node) = queue.pop_front() {
        order.push(node);
        for &(next, res) in &adjacent[node] {
            if !seen[next] {
                seen[next] = true;
                parent[next] = node;
                edge[next] = res;
                tree_edges += 1;
                queue.push_back(next);
            }
        }
    }
    let loops = net.res.len() - tree_edges;
    let mut floating = 0;
    for node in 0..count {
        if !seen[node] {
            floating += 1;
            caps[driver] += caps[node];
        }
    }

    // upward pass: downstream cap and admittance moments
    let mut downstream = caps.clone();
    let mut y1 = caps.clone();
    let mut y2 = vec![0.0; count];
    let mut y3 = vec![0.0; count];
    for &node in order.iter().rev() {
        if node == driver {
            continue;
        }
        let up = parent[node];
        let res = edge[node];
        downstream[up] += downstream[node];
        let (a, b, c) = (y1[node], y2[node], y3[node]);
        y1[up] += a;
        y2[up] += b - res * a * a;
        y3[up] += c - 2.0 * res * a * b + res * res * a * a * a;
    }

    // downward pass: Elmore delays
    let mut delay = vec![0.0; count];
    for &node in &order {
        if node != driver {
            delay[node] = delay[parent[node]] + edge[node] * downstream[node];
        }
    }

    let (a, b, c) = (y1[driver], y2[driver], y3[driver]);
    let (c_near, r, c_far) = if b == 0.0 || c == 0.0 {
        (0.0, 0.0, a)
    } else {
        (a - b * b / c, -c * c / (b * b * b), b * b / c)
    };
    let mut elmore = Vec::new();
    for load in net.loads() {
        if !seen[load] && !net.res.is_empty() {
            return Err(format!(
                "load {} of net {} is not reached from its driver",
                net.pin_name(load),
                net.name
            ));
        }
        elmore.push((net.pin_name(load), delay[load]));
    }
    Ok(Reduced {
        net: net.name.clone(),
        driver: net.pin_name(driver),
        c_near,
        r,
        c_far,
        elmore,
        loops,
        floating,
    })
}

// OpenSTA commands that annotate the reduced nets, in ps, fF and kilohms.
pub fn format_pi_elmore(reduced: &[Reduced]) -> String {
    let mut text = String::new();
    for net in reduced {
        let _ = writeln!(
            text,
            "set_pi_model {{{}}} {} {} {}",
            net.driver,
            number(net.c_near),
            number(net.r),
            number(net.c_far)
        );
        for (load, delay) in &net.elmore {
            let _ = writeln!(
                text,
                "set_elmore {{{}}} {{{}}} {}",
                net.driver,
                load,
                number(*delay)
            );
        }
    }
    text
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use std::path::PathBuf;

    fn case() -> PathBuf {
        Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases/spef/two_nets.spef")
    }

    fn close(a: f64, b: f64) -> bool {
        (a - b).abs() < 1e-9 * (1.0 + a.abs().max(b.abs()))
    }

    #[test]
    fn reads_names_units_and_sections() {
        let spef = read(&case()).unwrap();
        assert_eq!(spef.design, "chain");
        assert_eq!(spef.nets.len(), 2);
        let n1 = spef.net("n1").unwrap();
        assert!(close(n1.declared_cap, 3.5));
        assert!(close(n1.total_cap(), 3.5));
        let driver = n1.driver().unwrap();
        assert_eq!(n1.pin_name(driver), "b1/Y");
        let loads: Vec<String> = n1.loads().iter().map(|&node| n1.pin_name(node)).collect();
        assert_eq!(loads, vec!["b2/A", "u\\/x\\[0\\]/A"]);
        // 100 ohm in the file is 0.1 kilohm
        assert!(close(n1.total_res(), 0.1 + 0.2 + 0.3));
        assert_eq!(n1.coupling.len(), 1);
        assert_eq!(n1.coupling[0].1, "n2:1");
        let n2 = spef.net("n2").unwrap();
        assert_eq!(n2.pin_name(n2.driver().unwrap()), "b2/Y");
    }

    fn check_case() -> PathBuf {
        Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases/check/chain.spef")
    }

    #[test]
    fn net_names_follow_the_reader() {
        let names = outline(&case()).unwrap().nets;
        let spef = read(&case()).unwrap();
        let mut read_names: Vec<&str> = spef.nets.iter().map(|net| net.name.as_str()).collect();
        let mut scanned: Vec<&str> = names.iter().map(String::as_str).collect();
        read_names.sort();
        scanned.sort();
        assert_eq!(scanned, read_names);

        let file = std::env::temp_dir().join(format!("reclaim-names-{}.spef", std::process::id()));
        std::fs::write(
            &file,
            "*SPEF \"IEEE 1481-1998\"\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n\
             *NAME_MAP\n*1 u_a\\/n\\[0\\]\n*2 n\\.3\n\n\
             *PORTS\n*D_NET *1 0.5\n*END\n*D_NET *2 0.5\n*END\n",
        )
        .unwrap();
        let names = outline(&file).unwrap().nets;
        std::fs::remove_file(&file).ok();
        assert!(names.contains("u_a\\/n\\[0\\]"), "{:?}", names);
        assert!(names.contains("n.3"), "{:?}", names);
    }

    #[test]
    fn elmore_and_pi() {
        let spef = read(&case()).unwrap();
        let reduced = reduce(spef.net("n1").unwrap()).unwrap();
        assert_eq!(reduced.driver, "b1/Y");
        assert_eq!(reduced.loops, 0);

        // b1:Y -0.1- n1:1 -0.2- b2:A, n1:1 -0.3- u/x[0]:A
        // caps: b1:Y 0.5, n1:1 1.0 + 0.5 coupling, b2:A 0.5, u/x[0]:A 1.0
        let to_b2 = 0.1 * 3.0 + 0.2 * 0.5;
        let to_u = 0.1 * 3.0 + 0.3 * 1.0;
        assert!(close(reduced.elmore[0].1, to_b2), "{:?}", reduced.elmore);
        assert!(close(reduced.elmore[1].1, to_u), "{:?}", reduced.elmore);
        assert!(close(reduced.c_near + reduced.c_far, 3.5));
        assert!(reduced.r > 0.0 && reduced.c_far > 0.0 && reduced.c_near > 0.0);

        // A single segment with all cap at its far end is its own pi model.
        let mut net = NetRc::new("w");
        let a = net.pin_node("d", "Y", PinDir::Output);
        let b = net.pin_node("l", "A", PinDir::Input);
        net.add_res(a, b, 2.0);
        net.add_cap(b, 4.0);
        let reduced = reduce(&net).unwrap();
        assert!(close(reduced.c_near, 0.0));
        assert!(close(reduced.r, 2.0));
        assert!(close(reduced.c_far, 4.0));
        assert!(close(reduced.elmore[0].1, 8.0));
        assert_eq!(
            format_pi_elmore(&[reduced]),
            "set_pi_model {d/Y} 0 2 4\nset_elmore {d/Y} {l/A} 8\n"
        );
    }

    #[test]
    fn write_and_read_back() {
        let spef = read(&case()).unwrap();
        let n1 = spef.net("n1").unwrap();
        let text = format("chain", &[n1]);
        let again = parse(&text, Path::new("partial.spef")).unwrap();
        let back = again.net("n1").unwrap();
        assert!(close(back.total_cap(), n1.total_cap()));
        assert!(close(back.total_res(), n1.total_res()));
        assert_eq!(reduce(back).unwrap().elmore, reduce(n1).unwrap().elmore);
    }

    #[test]
    fn splice_joins_trees() {
        let spef = read(&case()).unwrap();
        let merged = splice_remove_buffer(
            spef.net("n1").unwrap(),
            spef.net("n2").unwrap(),
            "b2",
            "A",
            "Y",
        )
        .unwrap();
        assert_eq!(merged.name, "n1");
        assert!(merged.find("b2:A").is_none());
        assert!(merged.find("b2:Y").is_none());
        let loads: Vec<String> = merged
            .loads()
            .iter()
            .map(|&node| merged.pin_name(node))
            .collect();
        assert_eq!(loads, vec!["u\\/x\\[0\\]/A", "i1/A"]);
        let caps = spef.net("n1").unwrap().total_cap() + spef.net("n2").unwrap().total_cap();
        assert!(close(merged.total_cap(), caps));
        let reduced = reduce(&merged).unwrap();
        assert_eq!(reduced.floating, 0);
        assert_eq!(reduced.elmore.len(), 2);
        // b1 -> n1:1 -> junction -> n2 wire -> i1/A
        let downstream_cap = 0.5 + 0.2 + 0.8 + 0.4;
        let first = 0.1 * (merged.total_cap() - 0.5);
        let to_junction = first + 0.2 * downstream_cap;
        let expected = to_junction + 0.05 * (0.8 + 0.4) + 0.15 * 0.4;
        assert!(
            close(reduced.elmore[1].1, expected),
            "{:?} {}",
            reduced.elmore,
            expected
        );
        for name in merged.nodes.iter().map(|node| &node.name) {
            assert!(!name.starts_with("n2:"), "{}", name);
        }
    }

    #[test]
    fn names_between_spef_and_database() {
        assert_eq!(
            design_name("ctrl\\.state\\.out\\[0\\]\\$_DFF_P_"),
            "ctrl.state.out\\[0\\]$_DFF_P_"
        );
        assert_eq!(
            spef_name("ctrl.state.out\\[0\\]$_DFF_P_"),
            "ctrl\\.state\\.out\\[0\\]\\$_DFF_P_"
        );
        assert_eq!(spef_name("req_msg[24]"), "req_msg[24]");
        assert_eq!(design_name("u\\/x\\[0\\]"), "u\\/x\\[0\\]");
        assert_eq!(number(0.1 + 0.2), "0.3");
        assert_eq!(number(2.27795e-8), "0.0000000227795");
    }

    #[test]
    fn errors_name_the_line() {
        let text = "*SPEF \"IEEE 1481-1998\"\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*D_NET x 1.0\n*CONN\n*I a:Y O\n*CAP\n1 a:Y abc\n*END\n";
        let error = parse(text, Path::new("bad.spef")).unwrap_err();
        assert!(
            error.message.starts_with("bad.spef:9: cap 'abc'"),
            "{}",
            error.message
        );
        let text = "*SPEF \"x\"\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*D_NET *5 1.0\n*END\n";
        let error = parse(text, Path::new("map.spef")).unwrap_err();
        assert!(
            error.message.contains("*5 is not in the name map"),
            "{}",
            error.message
        );
    }

    // The same nets in ns, pF and kilohms read as in ps, fF and ohms.
    #[test]
    fn units_convert() {
        let scaled = read(&check_case()).unwrap();
        let plain = read(&case()).unwrap();
        assert_eq!(scaled.design, "chain");
        for name in ["n1", "n2"] {
            let (a, b) = (scaled.net(name).unwrap(), plain.net(name).unwrap());
            assert!(close(a.declared_cap, b.declared_cap), "{}", name);
            assert!(close(a.total_cap(), b.total_cap()), "{}", name);
            assert!(close(a.total_res(), b.total_res()), "{}", name);
            let (a, b) = (reduce(a).unwrap(), reduce(b).unwrap());
            for (x, y) in a.elmore.iter().zip(&b.elmore) {
                assert!(close(x.1, y.1), "{} {:?} {:?}", name, a.elmore, b.elmore);
            }
        }
        let found = outline(&check_case()).unwrap();
        assert_eq!(found.header.design, Some(("chain".to_string(), 6)));
        assert_eq!(
            found.units,
            Some(Units {
                time: 1e3,
                cap: 1e3,
                res: 1.0
            })
        );
        assert_eq!(found.nets.len(), 4);
    }

    // Units outside IEEE 1481, and a header without one of them, stop both
    // readers at the header line.
    #[test]
    fn unsupported_units_are_refused() {
        let text = std::fs::read_to_string(check_case()).unwrap();
        let file = std::env::temp_dir().join(format!("reclaim-units-{}.spef", std::process::id()));
        for (from, to, message) in [
            (
                "*R_UNIT 1 KOHM",
                "*R_UNIT 1 MOHM",
                ":17: *R_UNIT 1 MOHM is not supported",
            ),
            (
                "*C_UNIT 1 PF",
                "*C_UNIT 1 NF",
                ":16: *C_UNIT 1 NF is not supported",
            ),
            (
                "*T_UNIT 1 NS",
                "*T_UNIT 1 FS",
                ":15: *T_UNIT 1 FS is not supported",
            ),
            (
                "*C_UNIT 1 PF",
                "*C_UNIT 0 PF",
                ":16: *C_UNIT 0 PF is not supported",
            ),
            ("*T_UNIT 1 NS", "*T_UNIT", ":15: *T_UNIT is not supported"),
            ("*T_UNIT 1 NS\n", "", ": the header has no *T_UNIT line"),
            ("*R_UNIT 1 KOHM\n", "", ": the header has no *R_UNIT line"),
        ] {
            std::fs::write(&file, text.replace(from, to)).unwrap();
            for error in [
                parse(&text.replace(from, to), &file).unwrap_err(),
                outline(&file).unwrap_err(),
            ] {
                assert_eq!(error.code, crate::EXIT_INPUT);
                assert!(
                    error
                        .message
                        .starts_with(&format!("{}{}", file.display(), message)),
                    "{} for {}",
                    error.message,
                    to
                );
            }
        }
        let _ = std::fs::remove_file(&file);
    }

    // Reads an extracted SPEF named by RECLAIM_TEST_SPEF and reduces every
    // driven net. Run with `cargo test --release -- --ignored extracted`.
    #[test]
    #[ignore]
    fn extracted() {
        let file = std::env::var("RECLAIM_TEST_SPEF").expect("RECLAIM_TEST_SPEF is not set");
        let start = std::time::Instant::now();
        let spef = read(Path::new(&file)).unwrap();
        let read_time = start.elapsed().as_secs_f64();
        let mut reduced = 0;
        let mut loops = 0;
        let mut floating = 0;
        for net in &spef.nets {
            if net.driver().is_none() {
                continue;
            }
            let result = reduce(net).unwrap();
            assert!(
                close(result.c_near + result.c_far, net.total_cap()),
                "{} {:?} {}",
                net.name,
                result,
                net.total_cap()
            );
            // the declared total is rounded to six digits
            let gap = (net.total_cap() - net.declared_cap).abs();
            assert!(
                gap <= 1e-5 * net.declared_cap.max(1e-6),
                "{} {} {}",
                net.name,
                net.total_cap(),
                net.declared_cap
            );
            loops += result.loops;
            floating += result.floating;
            reduced += 1;
        }
        eprintln!(
            "{} nets, {} reduced, {} loop resistors, {} floating nodes, read in {:.2} s, all in {:.2} s",
            spef.nets.len(),
            reduced,
            loops,
            floating,
            read_time,
            start.elapsed().as_secs_f64()
        );
    }
}
