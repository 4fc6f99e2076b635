// ----------------------------------------------------------------------------
// changes.rs : change list format, replay check and rebuild
// ----------------------------------------------------------------------------

use std::collections::HashSet;
use std::io::Read;
use std::path::Path;

use sha2::{Digest, Sha256};

use crate::model::{Design, Edit, EditLine, Library};
use crate::{Failure, Result};

pub const FORMAT: &str = "reclaim-changes";
pub const VERSION: u32 = 1;
const HEADER_LINES: usize = 4;

// ============================================================================
// Hashes
// ============================================================================

pub fn sha256_hex(bytes: &[u8]) -> String {
    hex(&Sha256::digest(bytes))
}

fn hex(digest: &[u8]) -> String {
    digest.iter().map(|byte| format!("{:02x}", byte)).collect()
}

pub fn sha256_file(path: &Path) -> Result<String> {
    let mut file = std::fs::File::open(path)
        .map_err(|error| Failure::input(format!("{}: {}", path.display(), error)))?;
    let mut hasher = Sha256::new();
    let mut buffer = vec![0u8; 1 << 20];
    loop {
        let count = file
            .read(&mut buffer)
            .map_err(|error| Failure::input(format!("{}: {}", path.display(), error)))?;
        if count == 0 {
            break;
        }
        hasher.update(&buffer[..count]);
    }
    Ok(hex(&hasher.finalize()))
}

// The fingerprint of a database is the hash of its canonical dump, which the
// Tcl side writes.
pub fn fingerprint(canonical_dump: &Path) -> Result<String> {
    sha256_file(canonical_dump)
}

// ============================================================================
// Change list
// ============================================================================

#[derive(Clone, Debug, PartialEq)]
pub struct Header {
    pub start: String,
    pub settings: String,
    pub dbu: i64,
}

#[derive(Clone, Debug, PartialEq)]
pub struct ChangeList {
    pub header: Header,
    pub lines: Vec<EditLine>,
    // file line of each edit and of the four header lines, for messages
    pub numbers: Vec<usize>,
    pub header_numbers: [usize; HEADER_LINES],
}

impl ChangeList {
    pub fn new(header: Header, lines: Vec<EditLine>) -> ChangeList {
        let numbers = (0..lines.len())
            .map(|index| HEADER_LINES + index + 1)
            .collect();
        ChangeList {
            header,
            lines,
            numbers,
            header_numbers: [1, 2, 3, 4],
        }
    }

    pub fn number(&self, index: usize) -> usize {
        self.numbers
            .get(index)
            .copied()
            .unwrap_or(HEADER_LINES + index + 1)
    }
}

pub fn kind_name(edit: &Edit) -> &'static str {
    match edit {
        Edit::Swap { .. } => "swap",
        Edit::Resize { .. } => "resize",
        Edit::RemoveBuffer { .. } => "remove_buffer",
        Edit::InsertBuffer { .. } => "insert_buffer",
        Edit::Reroute { .. } => "reroute",
    }
}

fn check_field(field: &str, list: bool) -> std::result::Result<(), String> {
    if field.is_empty() || field.contains(['\t', '\n', '\r']) || (list && field.contains(',')) {
        return Err(format!(
            "name '{}' cannot be written to a change list",
            field
        ));
    }
    Ok(())
}

pub fn format_line(line: &EditLine) -> std::result::Result<String, String> {
    let mut fields: Vec<String> = vec![kind_name(&line.edit).to_string(), line.group.to_string()];
    let mut names: Vec<&str> = Vec::new();
    match &line.edit {
        Edit::Swap { inst, old, new } => names.extend([inst.as_str(), old, new]),
        Edit::Resize {
            inst,
            old,
            new,
            x,
            y,
            orient,
        } => {
            names.extend([inst.as_str(), old, new]);
            for name in &names {
                check_field(name, false)?;
            }
            check_field(orient, false)?;
            fields.extend(names.iter().map(|name| name.to_string()));
            fields.extend([x.to_string(), y.to_string(), orient.clone()]);
            return Ok(fields.join("\t"));
        }
        Edit::RemoveBuffer {
            inst,
            master,
            kept_net,
            removed_net,
        } => names.extend([inst.as_str(), master, kept_net, removed_net]),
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
            for name in [inst, master, orient, driving_net, new_net] {
                check_field(name, false)?;
            }
            if loads.is_empty() {
                return Err(format!("insert_buffer {} moves no load", inst));
            }
            for load in loads {
                check_field(load, true)?;
            }
            fields.extend([
                inst.clone(),
                master.clone(),
                x.to_string(),
                y.to_string(),
                orient.clone(),
                driving_net.clone(),
                new_net.clone(),
                loads.join(","),
            ]);
            return Ok(fields.join("\t"));
        }
        Edit::Reroute { net } => names.push(net),
    }
    for name in &names {
        check_field(name, false)?;
    }
    fields.extend(names.iter().map(|name| name.to_string()));
    Ok(fields.join("\t"))
}

// Edit lines alone, as the workers' apply and revert requests read them.
pub fn format_body(lines: &[EditLine]) -> Result<String> {
    let mut text = String::new();
    for (index, line) in lines.iter().enumerate() {
        let formatted = format_line(line)
            .map_err(|message| Failure::replay(format!("edit {}: {}", index + 1, message)))?;
        text.push_str(&formatted);
        text.push('\n');
    }
    Ok(text)
}

pub fn format(list: &ChangeList) -> Result<String> {
    let mut text = format!(
        "{}\t{}\nstart\t{}\nsettings\t{}\ndbu\t{}\n",
        FORMAT, VERSION, list.header.start, list.header.settings, list.header.dbu
    );
    text.push_str(&format_body(&list.lines)?);
    Ok(text)
}

pub fn write(path: &Path, list: &ChangeList) -> Result<()> {
    let text = format(list)?;
    std::fs::write(path, text)
        .map_err(|error| Failure::input(format!("{}: {}", path.display(), error)))
}

fn parse_int(field: &str, what: &str) -> std::result::Result<i64, String> {
    field
        .parse()
        .map_err(|_| format!("{} '{}' is not a whole number", what, field))
}

pub fn parse_line(text: &str) -> std::result::Result<EditLine, String> {
    let fields: Vec<&str> = text.split('\t').collect();
    if fields.len() < 2 {
        return Err("an edit line needs a kind and a group".to_string());
    }
    let group: u32 = fields[1]
        .parse()
        .map_err(|_| format!("group '{}' is not a whole number", fields[1]))?;
    let values = &fields[2..];
    let expected = match fields[0] {
        "swap" => 3,
        "resize" => 6,
        "remove_buffer" => 4,
        "insert_buffer" => 8,
        "reroute" => 1,
        other => return Err(format!("kind '{}' is not known", other)),
    };
    if values.len() != expected {
        return Err(format!(
            "{} takes {} fields after the group, found {}",
            fields[0],
            expected,
            values.len()
        ));
    }
    if let Some(empty) = values.iter().position(|value| value.is_empty()) {
        return Err(format!("field {} is empty", empty + 3));
    }
    let text = |index: usize| values[index].to_string();
    let edit = match fields[0] {
        "swap" => Edit::Swap {
            inst: text(0),
            old: text(1),
            new: text(2),
        },
        "resize" => Edit::Resize {
            inst: text(0),
            old: text(1),
            new: text(2),
            x: parse_int(values[3], "x")?,
            y: parse_int(values[4], "y")?,
            orient: text(5),
        },
        "remove_buffer" => Edit::RemoveBuffer {
            inst: text(0),
            master: text(1),
            kept_net: text(2),
            removed_net: text(3),
        },
        "insert_buffer" => {
            let loads: Vec<String> = values[7].split(',').map(str::to_string).collect();
            if loads.iter().any(String::is_empty) {
                return Err("moved loads hold an empty name".to_string());
            }
            Edit::InsertBuffer {
                inst: text(0),
                master: text(1),
                x: parse_int(values[2], "x")?,
                y: parse_int(values[3], "y")?,
                orient: text(4),
                driving_net: text(5),
                new_net: text(6),
                loads,
            }
        }
        _ => Edit::Reroute { net: text(0) },
    };
    Ok(EditLine { group, edit })
}

pub fn parse(text: &str, file: &Path) -> Result<ChangeList> {
    let error = |line: usize, message: String| {
        Failure::replay(format!("{}:{}: {}", file.display(), line, message))
    };
    let mut header_values: Vec<String> = Vec::new();
    let mut header_numbers: Vec<usize> = Vec::new();
    let mut lines = Vec::new();
    let mut numbers = Vec::new();
    let keys = [FORMAT, "start", "settings", "dbu"];
    for (index, raw) in text.lines().enumerate() {
        let number = index + 1;
        let raw = raw.strip_suffix('\r').unwrap_or(raw);
        if raw.is_empty() || raw.starts_with('#') {
            continue;
        }
        if header_values.len() < keys.len() {
            let key = keys[header_values.len()];
            let Some((found, value)) = raw.split_once('\t') else {
                return Err(error(number, format!("expected the header line '{}'", key)));
            };
            if found != key || value.is_empty() || value.contains('\t') {
                return Err(error(number, format!("expected the header line '{}'", key)));
            }
            header_values.push(value.to_string());
            header_numbers.push(number);
            continue;
        }
        let line = parse_line(raw).map_err(|message| error(number, message))?;
        lines.push(line);
        numbers.push(number);
    }
    if header_values.len() < keys.len() {
        return Err(error(
            text.lines().count().max(1),
            "the header is incomplete".to_string(),
        ));
    }
    if header_values[0] != VERSION.to_string() {
        return Err(error(
            header_numbers[0],
            format!("format version {} is not {}", header_values[0], VERSION),
        ));
    }
    for field in [1, 2] {
        let value = &header_values[field];
        if field == 1 && value == "-" {
            continue;
        }
        if value.len() != 64 || !value.chars().all(|c| c.is_ascii_hexdigit()) {
            return Err(error(
                header_numbers[field],
                format!("{} '{}' is not a SHA-256", keys[field], value),
            ));
        }
    }
    let dbu: i64 = header_values[3]
        .parse()
        .ok()
        .filter(|dbu| *dbu > 0)
        .ok_or_else(|| {
            error(
                header_numbers[3],
                format!("dbu '{}' is not a positive number", header_values[3]),
            )
        })?;
    Ok(ChangeList {
        header: Header {
            start: header_values[1].clone(),
            settings: header_values[2].clone(),
            dbu,
        },
        lines,
        numbers,
        header_numbers: [
            header_numbers[0],
            header_numbers[1],
            header_numbers[2],
            header_numbers[3],
        ],
    })
}

pub fn read(path: &Path) -> Result<ChangeList> {
    let text = std::fs::read_to_string(path)
        .map_err(|error| Failure::replay(format!("{}: {}", path.display(), error)))?;
    parse(&text, path)
}

// ============================================================================
// Replay check
// ============================================================================

// The settings hash is reported, not enforced, since a replay may run under
// other settings on purpose.
pub fn check_header(list: &ChangeList, fingerprint: &str, dbu: i64) -> Result<()> {
    if list.header.start != "-" && list.header.start != fingerprint {
        return Err(Failure::replay(format!(
            "change list line {}: the start database's fingerprint {} is not the list's {}",
            list.header_numbers[1], fingerprint, list.header.start
        )));
    }
    if list.header.dbu != dbu {
        return Err(Failure::replay(format!(
            "change list line {}: the database has {} DBU per um, the list {}",
            list.header_numbers[3], dbu, list.header.dbu
        )));
    }
    Ok(())
}

// Applies the whole list to a copy of the start and stops at the first line
// whose expected state does not hold.
pub fn dry_replay(start: &Design, library: &Library, list: &ChangeList) -> Result<Design> {
    let mut design = start.clone();
    for (index, line) in list.lines.iter().enumerate() {
        design.apply(library, &line.edit).map_err(|message| {
            Failure::replay(format!(
                "change list line {}: {} {}",
                list.number(index),
                kind_name(&line.edit),
                message
            ))
        })?;
    }
    Ok(design)
}

// ============================================================================
// Inverse edits
// ============================================================================

// The edit that undoes `edit`, given the design as it was before it.
pub fn inverse(edit: &Edit, before: &Design) -> std::result::Result<Edit, String> {
    Ok(match edit {
        Edit::Swap { inst, old, new } => Edit::Swap {
            inst: inst.clone(),
            old: new.clone(),
            new: old.clone(),
        },
        Edit::Resize { inst, old, new, .. } => {
            let index = before
                .inst(inst)
                .ok_or_else(|| format!("instance {} does not exist", inst))?;
            let instance = &before.instances[index];
            Edit::Resize {
                inst: inst.clone(),
                old: new.clone(),
                new: old.clone(),
                x: instance.x,
                y: instance.y,
                orient: instance.orient.clone(),
            }
        }
        Edit::RemoveBuffer {
            inst,
            master,
            kept_net,
            removed_net,
        } => {
            let index = before
                .inst(inst)
                .ok_or_else(|| format!("instance {} does not exist", inst))?;
            let net = before
                .net(removed_net)
                .ok_or_else(|| format!("net {} does not exist", removed_net))?;
            let loads: Vec<String> = before
                .loads(net)
                .into_iter()
                .map(|pin| before.pin_name(pin))
                .collect();
            let instance = &before.instances[index];
            Edit::InsertBuffer {
                inst: inst.clone(),
                master: master.clone(),
                x: instance.x,
                y: instance.y,
                orient: instance.orient.clone(),
                driving_net: kept_net.clone(),
                new_net: removed_net.clone(),
                loads,
            }
        }
        Edit::InsertBuffer {
            inst,
            master,
            driving_net,
            new_net,
            ..
        } => Edit::RemoveBuffer {
            inst: inst.clone(),
            master: master.clone(),
            kept_net: driving_net.clone(),
            removed_net: new_net.clone(),
        },
        Edit::Reroute { net } => Edit::Reroute { net: net.clone() },
    })
}

// The inverse of a list applied to `start`, last edit first.
pub fn inverse_lines(
    start: &Design,
    library: &Library,
    lines: &[EditLine],
) -> std::result::Result<Vec<EditLine>, String> {
    let mut design = start.clone();
    let mut inverses = Vec::with_capacity(lines.len());
    for (index, line) in lines.iter().enumerate() {
        let undo = inverse(&line.edit, &design)
            .map_err(|message| format!("edit {}: {}", index + 1, message))?;
        design
            .apply(library, &line.edit)
            .map_err(|message| format!("edit {}: {}", index + 1, message))?;
        inverses.push(EditLine {
            group: line.group,
            edit: undo,
        });
    }
    inverses.reverse();
    Ok(inverses)
}

// ============================================================================
// Rebuild after revert
// ============================================================================

#[derive(Clone, Debug, PartialEq)]
pub struct Dropped {
    pub index: usize,
    pub line: EditLine,
    pub detail: String,
}

#[derive(Clone, Debug)]
pub struct Rebuilt {
    pub list: ChangeList,
    // index in the old list of each kept line
    pub kept: Vec<usize>,
    // lines dropped as dependents of the reverted ones (reason dependency)
    pub dropped: Vec<Dropped>,
    // (later, earlier) old indices of a swap or resize folded into the
    // earlier line of its instance; a fold back to the start master leaves
    // the earlier line out of `kept`
    pub merged: Vec<(usize, usize)>,
}

// Expected state taken afresh from the design as rebuilt so far. Masters of
// a removed buffer and the nets around it follow the design, and an inserted
// buffer follows its loads to the net that now holds them all. A swap or
// resize keeps its recorded old master, because another master means that
// its verified option no longer exists.
fn refresh(edit: &Edit, design: &Design) -> Edit {
    match edit {
        Edit::RemoveBuffer {
            inst,
            kept_net,
            removed_net,
            ..
        } => {
            let Some(index) = design.inst(inst) else {
                return edit.clone();
            };
            let current = design.instances[index].master.clone();
            let mut kept = kept_net.clone();
            let mut removed = removed_net.clone();
            let pins = &design.inst_pins[index];
            let input = pins
                .iter()
                .find(|&&pin| !design.is_driver(pin) && design.net_of(pin).is_some());
            let output = pins
                .iter()
                .find(|&&pin| design.is_driver(pin) && design.net_of(pin).is_some());
            if let (Some(&input), Some(&output)) = (input, output) {
                kept = design.nets[design.net_of(input).unwrap()].name.clone();
                removed = design.nets[design.net_of(output).unwrap()].name.clone();
            }
            Edit::RemoveBuffer {
                inst: inst.clone(),
                master: current,
                kept_net: kept,
                removed_net: removed,
            }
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
            let nets: HashSet<Option<usize>> = loads
                .iter()
                .map(|load| design.find_pin(load).and_then(|pin| design.net_of(pin)))
                .collect();
            let driving = match nets.into_iter().collect::<Vec<_>>().as_slice() {
                [Some(net)] => design.nets[*net].name.clone(),
                _ => driving_net.clone(),
            };
            Edit::InsertBuffer {
                inst: inst.clone(),
                master: master.clone(),
                x: *x,
                y: *y,
                orient: orient.clone(),
                driving_net: driving,
                new_net: new_net.clone(),
                loads: loads.clone(),
            }
        }
        _ => edit.clone(),
    }
}

fn master_inst(edit: &Edit) -> Option<&str> {
    match edit {
        Edit::Swap { inst, .. } | Edit::Resize { inst, .. } => Some(inst),
        _ => None,
    }
}

// Standalone swap or resize line already kept for the instance of `edit`.
fn master_line(lines: &[EditLine], edit: &Edit) -> Option<usize> {
    let inst = master_inst(edit)?;
    lines
        .iter()
        .position(|line| line.group == 0 && master_inst(&line.edit) == Some(inst))
}

// One line from the first old master to the last new one, a resize at the
// later place when either line is a resize. None when two swaps take the
// cell back to its first master.
pub fn fold_masters(first: &Edit, second: &Edit) -> Option<Edit> {
    let (inst, old, first_place) = match first {
        Edit::Swap { inst, old, .. } => (inst, old, None),
        Edit::Resize {
            inst,
            old,
            x,
            y,
            orient,
            ..
        } => (inst, old, Some((*x, *y, orient))),
        _ => return None,
    };
    let (new, second_place) = match second {
        Edit::Swap { new, .. } => (new, None),
        Edit::Resize {
            new, x, y, orient, ..
        } => (new, Some((*x, *y, orient))),
        _ => return None,
    };
    match second_place.or(first_place) {
        Some((x, y, orient)) => Some(Edit::Resize {
            inst: inst.clone(),
            old: old.clone(),
            new: new.clone(),
            x,
            y,
            orient: orient.clone(),
        }),
        None if old == new => None,
        None => Some(Edit::Swap {
            inst: inst.clone(),
            old: old.clone(),
            new: new.clone(),
        }),
    }
}

// Drops the reverted lines, and with them the rest of their groups, then
// replays the rest on the start with fresh expected state. A line that no
// longer applies is dropped with its group, and the replay starts over.
pub fn rebuild(
    start: &Design,
    library: &Library,
    list: &ChangeList,
    reverted: &[usize],
) -> Rebuilt {
    let mut excluded: HashSet<usize> = HashSet::new();
    let mut dropped: Vec<Dropped> = Vec::new();
    let drop_group = |index: usize,
                      detail: String,
                      excluded: &mut HashSet<usize>,
                      dropped: &mut Vec<Dropped>| {
        let group = list.lines[index].group;
        let members: Vec<usize> = if group == 0 {
            vec![index]
        } else {
            (0..list.lines.len())
                .filter(|&other| list.lines[other].group == group)
                .collect()
        };
        for member in members {
            if excluded.insert(member) && !reverted.contains(&member) {
                let detail = if member == index {
                    detail.clone()
                } else {
                    format!("group {} is reverted", group)
                };
                dropped.push(Dropped {
                    index: member,
                    line: list.lines[member].clone(),
                    detail,
                });
            }
        }
    };
    for &index in reverted {
        if index < list.lines.len() {
            drop_group(index, String::new(), &mut excluded, &mut dropped);
        }
    }

    loop {
        let mut design = start.clone();
        let mut lines: Vec<EditLine> = Vec::new();
        let mut kept = Vec::new();
        let mut merged = Vec::new();
        let mut failure = None;
        for (index, line) in list.lines.iter().enumerate() {
            if excluded.contains(&index) {
                continue;
            }
            let edit = refresh(&line.edit, &design);
            if let Err(message) = design.apply(library, &edit) {
                failure = Some((index, message));
                break;
            }

            // one swap or resize line an instance
            let earlier = (line.group == 0)
                .then(|| master_line(&lines, &edit))
                .flatten();
            match earlier {
                Some(position) => {
                    merged.push((index, kept[position]));
                    match fold_masters(&lines[position].edit, &edit) {
                        Some(folded) => lines[position].edit = folded,
                        None => {
                            lines.remove(position);
                            kept.remove(position);
                        }
                    }
                }
                None => {
                    lines.push(EditLine {
                        group: line.group,
                        edit,
                    });
                    kept.push(index);
                }
            }
        }
        match failure {
            None => {
                dropped.sort_by_key(|entry| entry.index);
                return Rebuilt {
                    list: ChangeList::new(list.header.clone(), lines),
                    kept,
                    dropped,
                    merged,
                };
            }
            Some((index, message)) => {
                let detail = format!("{} {}", kind_name(&list.lines[index].edit), message);
                drop_group(index, detail, &mut excluded, &mut dropped);
            }
        }
    }
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::design::read_dump;
    use crate::liberty;
    use crate::model::Corner;
    use std::path::PathBuf;

    fn cases() -> PathBuf {
        Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases")
    }

    fn library() -> Library {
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

    fn design() -> Design {
        read_dump(&cases().join("design/dump")).unwrap()
    }

    #[test]
    fn hashes() {
        assert_eq!(
            sha256_hex(b"abc"),
            "ba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad"
        );
    }

    #[test]
    fn format_round_trip() {
        let file = cases().join("changes/tree.changes");
        let text = std::fs::read_to_string(&file).unwrap();
        let list = parse(&text, &file).unwrap();
        assert_eq!(list.lines.len(), 6);
        assert_eq!(list.header.dbu, 1000);
        assert_eq!(list.numbers[0], 9);
        let without_comments: String = text
            .lines()
            .filter(|line| !line.starts_with('#'))
            .map(|line| format!("{}\n", line))
            .collect();
        assert_eq!(format(&list).unwrap(), without_comments);
    }

    #[test]
    fn format_errors() {
        let file = Path::new("bad.changes");
        let head = format!(
            "{}\t1\nstart\t{}\nsettings\t{}\ndbu\t1000\n",
            FORMAT,
            "a".repeat(64),
            "b".repeat(64)
        );
        let cases = [
            (
                format!("{}swap\t0\tb1\tX\n", head),
                "bad.changes:5: swap takes 3 fields",
            ),
            (
                format!("{}flip\t0\tb1\n", head),
                "bad.changes:5: kind 'flip'",
            ),
            (
                format!("{}resize\t0\tb1\tA\tB\tx\t0\tR0\n", head),
                "x 'x' is not a whole number",
            ),
            (head.replace("dbu\t1000\n", ""), "the header is incomplete"),
            (
                head.replace("start", "begin"),
                "bad.changes:2: expected the header line 'start'",
            ),
        ];
        for (text, expected) in cases {
            let error = parse(&text, file).unwrap_err();
            assert_eq!(error.code, crate::EXIT_REPLAY);
            assert!(error.message.contains(expected), "{}", error.message);
        }
        let line = EditLine {
            group: 0,
            edit: Edit::InsertBuffer {
                inst: "b".into(),
                master: "M".into(),
                x: 0,
                y: 0,
                orient: "R0".into(),
                driving_net: "n".into(),
                new_net: "m".into(),
                loads: vec!["a,b/A".into()],
            },
        };
        assert!(format_line(&line).is_err());
    }

    #[test]
    fn dry_replay_names_the_line() {
        let file = cases().join("changes/tree.changes");
        let list = read(&file).unwrap();
        let replayed = dry_replay(&design(), &library(), &list).unwrap();
        assert!(replayed.inst("rc_buf1").is_some());
        assert!(replayed.inst("b2").is_none());

        let mut broken = list.clone();
        if let Edit::Resize { old, .. } = &mut broken.lines[5].edit {
            *old = "BUFx4f_ASAP7_75t_R".to_string();
        }
        let error = dry_replay(&design(), &library(), &broken).unwrap_err();
        assert_eq!(error.code, crate::EXIT_REPLAY);
        assert!(
            error
                .message
                .starts_with("change list line 15: resize instance rc_buf1 has master"),
            "{}",
            error.message
        );
    }

    #[test]
    fn inverse_restores_the_start() {
        let library = library();
        let start = design();
        let list = read(&cases().join("changes/tree.changes")).unwrap();
        let inverses = inverse_lines(&start, &library, &list.lines).unwrap();
        let mut design = dry_replay(&start, &library, &list).unwrap();
        for line in &inverses {
            design.apply(&library, &line.edit).unwrap();
        }
        for (index, instance) in start.instances.iter().enumerate() {
            let now = design.inst(&instance.name).expect("instance restored");
            assert_eq!(design.instances[now].master, instance.master, "{}", index);
        }
        for net in &start.nets {
            let now = design.net(&net.name).expect("net restored");
            let mut before: Vec<String> = net.pins.iter().map(|&pin| start.pin_name(pin)).collect();
            let mut after: Vec<String> = design.nets[now]
                .pins
                .iter()
                .map(|&pin| design.pin_name(pin))
                .collect();
            before.sort();
            after.sort();
            assert_eq!(before, after, "{}", net.name);
        }
        assert!(design.inst("rc_buf1").is_none());
    }

    #[test]
    fn rebuild_drops_dependents() {
        let library = library();
        let start = design();
        let list = read(&cases().join("changes/tree.changes")).unwrap();

        // Reverting the tree group drops the later resize of its buffer.
        let rebuilt = rebuild(&start, &library, &list, &[2]);
        let kinds: Vec<&str> = rebuilt
            .list
            .lines
            .iter()
            .map(|line| kind_name(&line.edit))
            .collect();
        assert_eq!(kinds, vec!["swap", "reroute"]);
        let dropped: Vec<usize> = rebuilt.dropped.iter().map(|entry| entry.index).collect();
        assert_eq!(dropped, vec![1, 3, 5]);
        assert!(
            rebuilt.dropped[2].detail.contains("rc_buf1 does not exist"),
            "{}",
            rebuilt.dropped[2].detail
        );
        dry_replay(&start, &library, &rebuilt.list).unwrap();

        // Reverting the first swap refreshes the removed buffer's master.
        let rebuilt = rebuild(&start, &library, &list, &[0]);
        assert_eq!(rebuilt.kept, vec![1, 2, 3, 4, 5]);
        dry_replay(&start, &library, &rebuilt.list).unwrap();
        match &rebuilt.list.lines[0].edit {
            Edit::RemoveBuffer { master, .. } => assert_eq!(master, "BUFx2_ASAP7_75t_R"),
            other => panic!("{:?}", other),
        }
    }
}
