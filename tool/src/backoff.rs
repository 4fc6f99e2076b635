// ----------------------------------------------------------------------------
// backoff.rs : back-off of edits after an ECO round
// ----------------------------------------------------------------------------

use std::collections::HashSet;

use crate::changes::{self, ChangeList};
use crate::estimate::{Effect, Estimator, Rc, RouteModel, FAST, SLOW};
use crate::floors::{corner_index, Floors, Level, Miss};
use crate::graph::{buffer_pin_names, is_live, Graph};
use crate::model::{CellKind, Design, Edit, EditLine, Library, PinDir, SceneTiming};
use crate::protect::{Decline, Patterns};

// Estimated changes below this on an endpoint's paths blame no edit, ps.
const BLAME_EPSILON: f64 = 1e-3;

// What the estimate said of one change list line, by name so that it
// survives a new dump of the design.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct LineInfo {
    pub sites: Vec<String>,
    // largest delay added at any site, slow and fast (ps)
    pub late: [f64; 2],
    // estimated change at each site, slow and fast: pin, late, early (ps)
    pub deltas: [Vec<(String, f64, f64)>; 2],
    pub nets: Vec<String>,
    pub pins: Vec<String>,
    pub at: Option<(i64, i64)>,
}

impl LineInfo {
    pub fn from_effect(effect: &Effect, est: &Estimator, at: Option<(i64, i64)>) -> LineInfo {
        let names = &est.graph.names;
        let mut pins: Vec<String> = effect
            .electric
            .iter()
            .flatten()
            .map(|e| names[e.pin].clone())
            .collect();
        pins.sort();
        pins.dedup();
        let mut nets: Vec<String> = effect
            .nets
            .iter()
            .map(|&n| est.design.nets[n].name.clone())
            .collect();
        nets.extend(effect.annotate.iter().map(|(n, _)| n.clone()));
        nets.sort();
        nets.dedup();
        LineInfo {
            sites: effect
                .sites()
                .into_iter()
                .map(|p| names[p].clone())
                .collect(),
            late: [
                effect.delay_added(),
                effect.deltas[FAST]
                    .iter()
                    .map(|d| d.late)
                    .fold(0.0, f64::max),
            ],
            deltas: [SLOW, FAST].map(|corner| {
                effect.deltas[corner]
                    .iter()
                    .map(|d| (names[d.pin].clone(), d.late, d.early))
                    .collect()
            }),
            nets,
            pins,
            at,
        }
    }

    // Info of one line folded from this one and a later one on its cell
    pub fn merge(&self, later: &LineInfo) -> LineInfo {
        let union = |a: &[String], b: &[String]| {
            let mut v: Vec<String> = a.iter().chain(b).cloned().collect();
            v.sort();
            v.dedup();
            v
        };
        let add = |a: &[(String, f64, f64)], b: &[(String, f64, f64)]| {
            let mut v = a.to_vec();
            for (pin, late, early) in b {
                match v.iter_mut().find(|(p, _, _)| p == pin) {
                    Some(entry) => {
                        entry.1 += late;
                        entry.2 += early;
                    }
                    None => v.push((pin.clone(), *late, *early)),
                }
            }
            v
        };
        LineInfo {
            sites: union(&self.sites, &later.sites),
            late: [self.late[0] + later.late[0], self.late[1] + later.late[1]],
            deltas: [
                add(&self.deltas[0], &later.deltas[0]),
                add(&self.deltas[1], &later.deltas[1]),
            ],
            nets: union(&self.nets, &later.nets),
            pins: union(&self.pins, &later.pins),
            at: self.at.or(later.at),
        }
    }
}

// ============================================================================
// DRC markers
// ============================================================================

// One marker of the check of a routed database, box in DBU
#[derive(Clone, Debug, PartialEq)]
pub struct Marker {
    pub kind: String,
    pub layer: String,
    pub bbox: [i64; 4],
    pub sources: Vec<String>,
}

impl Marker {
    pub fn centre(&self) -> (i64, i64) {
        let middle = |a: i64, b: i64| ((a + b) as f64 / 2.0).round() as i64;
        (
            middle(self.bbox[0], self.bbox[2]),
            middle(self.bbox[1], self.bbox[3]),
        )
    }

    fn same_sources(&self, other: &Marker) -> bool {
        fn set(sources: &[String]) -> Vec<&str> {
            let mut names: Vec<&str> = sources.iter().map(String::as_str).collect();
            names.sort_unstable();
            names.dedup();
            names
        }
        set(&self.sources) == set(&other.sources)
    }
}

// The drc_markers row of eco.tsv: a Tcl list of
// {type layer x0 y0 x1 y1 {source ...}}
pub fn parse_markers(text: &str) -> Result<Vec<Marker>, String> {
    let entries = crate::flow::tcl_words(text).map_err(|m| format!("not a Tcl list: {}", m))?;
    entries.iter().map(|entry| parse_marker(entry)).collect()
}

fn parse_marker(entry: &str) -> Result<Marker, String> {
    let malformed = |why: &str| format!("malformed DRC marker {{{}}}: {}", entry, why);
    let fields = crate::flow::tcl_words(entry).map_err(|m| malformed(&m))?;
    if fields.len() != 7 {
        return Err(malformed(&format!("{} fields, not 7", fields.len())));
    }
    if fields[0].is_empty() || fields[1].is_empty() {
        return Err(malformed("no type or no layer"));
    }
    let mut bbox = [0i64; 4];
    for (value, field) in bbox.iter_mut().zip(&fields[2..6]) {
        *value = field
            .parse()
            .map_err(|_| malformed(&format!("'{}' is not a whole number of DBU", field)))?;
    }
    if bbox[0] > bbox[2] || bbox[1] > bbox[3] {
        return Err(malformed("box corners out of order"));
    }
    let sources = crate::flow::tcl_words(&fields[6]).map_err(|m| malformed(&m))?;
    Ok(Marker {
        kind: fields[0].clone(),
        layer: fields[1].clone(),
        bbox,
        sources,
    })
}

// Boxes are closed, so a shared edge or corner touches.
pub fn is_start_marker(marker: &Marker, start: &[Marker]) -> bool {
    start.iter().any(|other| {
        other.kind == marker.kind
            && other.layer == marker.layer
            && other.same_sources(marker)
            && overlaps(&other.bbox, &marker.bbox)
    })
}

pub fn new_markers<'a>(markers: &'a [Marker], start: &[Marker]) -> Vec<&'a Marker> {
    markers
        .iter()
        .filter(|marker| !is_start_marker(marker, start))
        .collect()
}

// Routing trouble reported by an ECO round: its DRC markers and the start's,
// and nets whose pins the router could not reach until they were routed
// again.
#[derive(Clone, Debug, Default)]
pub struct RouteIssues {
    pub start_markers: Vec<Marker>,
    pub violations: Vec<Marker>,
    pub blocked: Vec<String>,
}

pub fn line_object(line: &EditLine) -> String {
    match &line.edit {
        Edit::Swap { inst, .. }
        | Edit::Resize { inst, .. }
        | Edit::RemoveBuffer { inst, .. }
        | Edit::InsertBuffer { inst, .. } => inst.clone(),
        Edit::Reroute { net } => net.clone(),
    }
}

pub fn line_option(line: &EditLine) -> String {
    match &line.edit {
        Edit::Swap { new, .. } => format!("swap {}", new),
        Edit::Resize { new, .. } => format!("resize {}", new),
        Edit::RemoveBuffer { .. } => "remove_buffer".into(),
        Edit::InsertBuffer { master, .. } => format!("insert_buffer {}", master),
        Edit::Reroute { .. } => "reroute".into(),
    }
}

fn structural(line: &EditLine) -> bool {
    !matches!(line.edit, Edit::Swap { .. } | Edit::Reroute { .. })
}

// ============================================================================
// Plan
// ============================================================================

pub struct Context<'a> {
    pub lib: &'a Library,
    // the design as the round's list leaves it
    pub design: &'a Design,
    pub graph: &'a Graph,
    pub floors: &'a Floors,
    pub patterns: &'a Patterns,
    pub issues: &'a RouteIssues,
    pub est: Option<&'a Estimator<'a>>,
    // how close to an endpoint's slack a pin must be to lie on its worst paths
    pub margin: f64,
    // distance from a cell on a net that lost pin access within which a new
    // or resized cell is taken to block it, DBU
    pub radius: i64,
    // setup misses that the final judgement accepted as reroute noise
    pub accepted: &'a [Miss],
}

#[derive(Default)]
pub struct Plan {
    pub revert: Vec<(usize, Decline)>,
    pub inserts: Vec<(EditLine, LineInfo)>,
    pub unexplained: Vec<Miss>,
}

impl Plan {
    fn has(&self, index: usize) -> bool {
        self.revert.iter().any(|(k, _)| *k == index)
    }

    // A line of a group is covered once any line of the group is planned,
    // since the group goes back whole.
    fn covers(&self, list: &ChangeList, index: usize) -> bool {
        let group = list.lines[index].group;
        self.has(index)
            || (group != 0
                && self
                    .revert
                    .iter()
                    .any(|(k, _)| list.lines[*k].group == group))
    }

    pub fn is_empty(&self) -> bool {
        self.revert.is_empty() && self.inserts.is_empty()
    }
}

fn pin_slack(timing: &SceneTiming, name: &str, hold: bool) -> Option<f64> {
    timing
        .pins
        .get(name)
        .and_then(|t| if hold { t.hold_slack } else { t.setup_slack })
}

// Chooses what to revert for every endpoint below its bar floor, apart from
// the accepted ones, and every electrical or routing miss: a setup miss takes
// back the edits that slowed its worst paths, Vt swaps first; a hold miss
// those that sped its paths up, or gets a delay buffer of its own where none
// is to blame.
pub fn plan(ctx: &Context, list: &ChangeList, info: &[LineInfo], timings: &[SceneTiming]) -> Plan {
    let mut plan = Plan::default();
    let mut names_taken: HashSet<String> = HashSet::new();

    for (s, timing) in timings.iter().enumerate() {
        let scene = ctx.floors.scenes[s].scene.name();
        let corner = corner_index(&ctx.floors.scenes[s].scene);
        for miss in ctx.floors.endpoint_misses(s, timing, Level::Bar) {
            let accepted = ctx
                .accepted
                .iter()
                .any(|a| a.scene == s && a.hold == miss.hold && a.pin == miss.pin);
            if accepted {
                continue;
            }
            let Some(pin) = ctx.graph.pin(&miss.pin) else {
                plan.unexplained.push(miss);
                continue;
            };
            let hold = miss.hold;
            let cone = ctx.graph.critical_cone(
                pin,
                &|p| pin_slack(timing, &ctx.graph.names[p], hold),
                ctx.margin.max(miss.floor - miss.slack),
            );

            // What a line added on these paths: delay for setup, speed for
            // hold. A change on the cone's pins counts with its sign, so a
            // cell that only lightens a shared net takes nothing away here.
            let weight = |k: usize| {
                info[k].deltas[corner]
                    .iter()
                    .filter(|(name, _, _)| ctx.graph.pin(name).is_some_and(|p| cone[p]))
                    .map(|&(_, late, early)| if hold { -early } else { late })
                    .sum::<f64>()
            };
            let mut blamed: Vec<usize> = (0..list.lines.len())
                .filter(|&k| weight(k) > BLAME_EPSILON)
                .collect();
            blamed.sort_by(|&a, &b| {
                let swap = |k: usize| matches!(list.lines[k].edit, Edit::Swap { .. });
                let first = !hold && swap(a);
                let second = !hold && swap(b);
                second.cmp(&first).then(weight(b).total_cmp(&weight(a)))
            });

            // The lines of a group carry the estimate of the whole group, so
            // each group is counted once.
            let mut groups = HashSet::new();
            blamed.retain(|&k| list.lines[k].group == 0 || groups.insert(list.lines[k].group));

            let deficit = miss.floor - miss.slack;
            let mut recovered: f64 = blamed
                .iter()
                .filter(|&&k| plan.covers(list, k))
                .map(|&k| weight(k))
                .sum();
            let reason = if hold {
                "backoff_hold"
            } else {
                "backoff_setup"
            };
            for k in blamed.iter().copied() {
                if recovered >= deficit {
                    break;
                }
                if plan.covers(list, k) {
                    continue;
                }
                recovered += weight(k);
                let detail = format!("{} slack {:.3} bar {:.3}", miss.pin, miss.slack, miss.floor);
                let line = &list.lines[k];
                plan.revert.push((
                    k,
                    Decline::new(&line_object(line), &line_option(line), reason).at(&scene, detail),
                ));
            }
            if recovered > 0.0 {
                continue;
            }
            if hold {
                if let Some(insert) = delay_buffer(ctx, pin, &miss, timings, &mut names_taken) {
                    plan.inserts.push(insert);
                    continue;
                }
            }
            plan.unexplained.push(miss);
        }

        // slew, capacitance and fanout go with the structural edit on the net
        for miss in ctx.floors.electric_misses(s, timing) {
            let net = ctx
                .graph
                .pin(&miss.pin)
                .map(|p| ctx.design.pin_net[p])
                .map(|n| ctx.design.nets[n].name.clone());
            let on_net = |k: usize| net.as_ref().is_some_and(|n| info[k].nets.contains(n));
            let at_pin =
                |k: usize| info[k].pins.contains(&miss.pin) || info[k].sites.contains(&miss.pin);
            let mut blamed: Vec<usize> = (0..list.lines.len())
                .filter(|&k| structural(&list.lines[k]) && on_net(k))
                .collect();
            if blamed.is_empty() {
                blamed = (0..list.lines.len())
                    .filter(|&k| at_pin(k) || on_net(k))
                    .collect();
            }
            for k in blamed {
                if !plan.covers(list, k) {
                    let line = &list.lines[k];
                    let detail = format!(
                        "{} {:?} {:.3} limit {:.3}",
                        miss.pin, miss.check, miss.value, miss.limit
                    );
                    plan.revert.push((
                        k,
                        Decline::new(&line_object(line), &line_option(line), "backoff_electric")
                            .at(&scene, detail),
                    ));
                }
            }
        }
    }

    // routing: each marker that is not the start's takes back the edit
    // nearest to it, and a lost pin the structural edit on its net
    let issues = ctx.issues;
    let fresh = new_markers(&issues.violations, &issues.start_markers);
    if !fresh.is_empty() {
        let shapes: Vec<Shape> = list
            .lines
            .iter()
            .zip(info)
            .map(|(line, line_info)| Shape::of(ctx.design, line, line_info))
            .collect();
        let mut nearest: Vec<_> = fresh
            .iter()
            .filter_map(|marker| {
                let centre = marker.centre();
                shapes
                    .iter()
                    .enumerate()
                    .filter_map(|(k, shape)| shape.distance(centre).map(|d| (d, k, centre)))
                    .min()
            })
            .collect();
        nearest.sort();
        for (distance, k, (x, y)) in nearest {
            if plan.covers(list, k) {
                continue;
            }
            let line = &list.lines[k];
            let dbu = ctx.design.dbu.max(1) as f64;
            let detail = format!(
                "new DRC marker at ({:.3}, {:.3}) um, {:.3} um away",
                x as f64 / dbu,
                y as f64 / dbu,
                (distance.0 as f64).sqrt() / dbu
            );
            plan.revert.push((
                k,
                Decline::new(&line_object(line), &line_option(line), "backoff_route")
                    .at("-", detail),
            ));
        }
    }
    let design = ctx.design;
    let blocked: Vec<[i64; 4]> = issues
        .blocked
        .iter()
        .filter_map(|name| design.net(name))
        .flat_map(|net| design.nets[net].pins.iter())
        .filter_map(|&p| design.pins[p].inst)
        .filter(|&i| is_live(design, i))
        .map(|i| cell_box(design, i))
        .collect();
    for (k, line) in list.lines.iter().enumerate() {
        if plan.covers(list, k) || !structural(line) {
            continue;
        }
        let placed = match &line.edit {
            Edit::Resize { inst, .. } | Edit::InsertBuffer { inst, .. } => ctx.design.inst(inst),
            _ => None,
        };
        let beside = placed.is_some_and(|i| {
            let cell = cell_box(ctx.design, i);
            let grown = [
                cell[0] - ctx.radius,
                cell[1] - ctx.radius,
                cell[2] + ctx.radius,
                cell[3] + ctx.radius,
            ];
            blocked.iter().any(|b| overlaps(&grown, b))
        });
        if beside || issues.blocked.iter().any(|net| info[k].nets.contains(net)) {
            plan.revert.push((
                k,
                Decline::new(&line_object(line), &line_option(line), "backoff_route")
                    .at("-", "pin access lost".to_string()),
            ));
        }
    }
    plan
}

// Where a line changes the layout: the boxes of its cells and of the wires
// it reroutes, DBU. A wire is taken as the box of the cells on its net.
struct Shape {
    cells: Vec<[i64; 4]>,
    wires: Vec<[i64; 4]>,
}

fn cell_box(design: &Design, inst: usize) -> [i64; 4] {
    let cell = &design.instances[inst];
    [cell.x, cell.y, cell.x + cell.width, cell.y + cell.height]
}

fn net_box(design: &Design, name: &str) -> Option<[i64; 4]> {
    let net = design.net(name)?;
    design.nets[net]
        .pins
        .iter()
        .filter_map(|&p| design.pins[p].inst)
        .filter(|&i| is_live(design, i))
        .map(|i| cell_box(design, i))
        .reduce(|a, b| {
            [
                a[0].min(b[0]),
                a[1].min(b[1]),
                a[2].max(b[2]),
                a[3].max(b[3]),
            ]
        })
}

fn overlaps(a: &[i64; 4], b: &[i64; 4]) -> bool {
    a[0] <= b[2] && b[0] <= a[2] && a[1] <= b[3] && b[1] <= a[3]
}

// Squared distance from a point to a box, DBU squared
fn box_distance(area: &[i64; 4], (x, y): (i64, i64)) -> i64 {
    let dx = (area[0] - x).max(x - area[2]).max(0);
    let dy = (area[1] - y).max(y - area[3]).max(0);
    dx * dx + dy * dy
}

impl Shape {
    fn of(design: &Design, line: &EditLine, info: &LineInfo) -> Shape {
        let placed = |inst: &str| {
            design
                .inst(inst)
                .map(|i| cell_box(design, i))
                .or(info.at.map(|(x, y)| [x, y, x, y]))
        };
        let (cells, nets): (Vec<[i64; 4]>, Vec<String>) = match &line.edit {
            Edit::Swap { inst, .. } => (placed(inst).into_iter().collect(), Vec::new()),
            Edit::Resize { inst, .. } => {
                let nets = design
                    .inst(inst)
                    .map(|i| {
                        crate::graph::signal_pins(design, i)
                            .map(|p| design.nets[design.pin_net[p]].name.clone())
                            .collect()
                    })
                    .unwrap_or_default();
                (placed(inst).into_iter().collect(), nets)
            }
            Edit::RemoveBuffer { inst, kept_net, .. } => {
                // the removed cell keeps its place in the design's records
                let cell = design
                    .instances
                    .iter()
                    .position(|c| &c.name == inst)
                    .map(|i| cell_box(design, i))
                    .or(info.at.map(|(x, y)| [x, y, x, y]));
                (cell.into_iter().collect(), vec![kept_net.clone()])
            }
            Edit::InsertBuffer {
                inst,
                driving_net,
                new_net,
                ..
            } => (
                placed(inst).into_iter().collect(),
                vec![driving_net.clone(), new_net.clone()],
            ),
            Edit::Reroute { net } => (Vec::new(), vec![net.clone()]),
        };
        let wires = nets.iter().filter_map(|n| net_box(design, n)).collect();
        Shape { cells, wires }
    }

    // Distance to a marker from the nearer of the cells and the wires, then
    // from the cells alone, which parts edits that share a wire.
    fn distance(&self, marker: (i64, i64)) -> Option<(i64, i64)> {
        let nearest = |boxes: &[[i64; 4]]| boxes.iter().map(|b| box_distance(b, marker)).min();
        let cells = nearest(&self.cells);
        let any = match (cells, nearest(&self.wires)) {
            (Some(a), Some(b)) => Some(a.min(b)),
            (a, b) => a.or(b),
        }?;
        Some((any, cells.unwrap_or(i64::MAX)))
    }
}

pub fn free_name(design: &Design, list_names: &mut HashSet<String>, stem: &str) -> String {
    let mut k = 1;
    loop {
        let name = format!("{}_{}", stem, k);
        if !design.inst_by_name.contains_key(&name)
            && !design.net_by_name.contains_key(&name)
            && !list_names.contains(&name)
        {
            list_names.insert(name.clone());
            return name;
        }
        k += 1;
    }
}

// The least leaky buffer whose fast-corner delay covers the hold deficit
// and whose slow-corner delay every scene's setup can carry.
fn delay_buffer(
    ctx: &Context,
    pin: usize,
    miss: &Miss,
    timings: &[SceneTiming],
    taken: &mut HashSet<String>,
) -> Option<(EditLine, LineInfo)> {
    let est = ctx.est?;
    let design = ctx.design;
    let inst = design.pins[pin].inst?;
    let deficit = miss.floor - miss.slack;
    let name = &ctx.graph.names[pin];
    let corner = corner_index(&ctx.floors.scenes[miss.scene].scene);

    let mut best: Option<(f64, usize, Effect)> = None;
    for (m, master) in ctx.lib.masters.iter().enumerate() {
        if master.kind != CellKind::Buffer || master.dont_use || ctx.patterns.dont_use(&master.name)
        {
            continue;
        }
        let Some(effect) = est.insertion(m, pin, "reclaim_probe", "reclaim_probe_net") else {
            continue;
        };
        let at = |c: usize| effect.deltas[c].iter().find(|d| d.pin == pin).copied();
        let Some(fast) = at(corner) else { continue };
        if fast.early < deficit {
            continue;
        }
        let setup_ok = ctx.floors.scenes.iter().enumerate().all(|(s, f)| {
            let late = at(f.corner).map(|d| d.late).unwrap_or(0.0);
            let slack = timings[s]
                .endpoints
                .iter()
                .find(|e| &e.pin == name)
                .and_then(|e| e.setup_slack);
            let bar = f.endpoints.get(name).and_then(|e| e.setup_bar);
            match (slack, bar) {
                (Some(slack), Some(bar)) => slack - late >= bar,
                _ => true,
            }
        });
        if !setup_ok {
            continue;
        }
        let leak = effect.leakage;
        if best.as_ref().is_none_or(|(l, _, _)| leak < *l) {
            best = Some((leak, m, effect));
        }
    }
    let (_, master, _) = best?;
    let buffer = free_name(design, taken, "reclaim_hold_buffer");
    let net = free_name(design, taken, "reclaim_hold_net");
    let effect = est.insertion(master, pin, &buffer, &net)?;
    let place = &design.instances[inst];
    let line = EditLine {
        group: 0,
        edit: Edit::InsertBuffer {
            inst: buffer,
            master: ctx.lib.masters[master].name.clone(),
            x: place.x,
            y: place.y,
            orient: "R0".into(),
            driving_net: design.nets[design.pin_net[pin]].name.clone(),
            new_net: net,
            loads: vec![name.clone()],
        },
    };
    let info = LineInfo::from_effect(&effect, est, Some((place.x, place.y)));
    Some((line, info))
}

// ============================================================================
// Revised list
// ============================================================================

pub struct Revised {
    pub list: ChangeList,
    pub info: Vec<LineInfo>,
    pub declines: Vec<Decline>,
}

// Drops the planned lines, and every line that depends on them, then
// rebuilds the rest from the start with fresh expected state and appends the
// new delay buffers that still apply.
pub fn revise(
    start: &Design,
    lib: &Library,
    list: &ChangeList,
    info: &[LineInfo],
    plan: &Plan,
) -> Revised {
    let mut reverted: Vec<usize> = plan.revert.iter().map(|(k, _)| *k).collect();
    reverted.sort_unstable();
    reverted.dedup();
    let rebuilt = changes::rebuild(start, lib, list, &reverted);
    let mut declines: Vec<Decline> = plan.revert.iter().map(|(_, d)| d.clone()).collect();
    for dropped in &rebuilt.dropped {
        let detail = if dropped.detail.is_empty() {
            "depends on a reverted line".to_string()
        } else {
            dropped.detail.clone()
        };
        declines.push(
            Decline::new(
                &line_object(&dropped.line),
                &line_option(&dropped.line),
                "dependency",
            )
            .at("-", detail),
        );
    }
    let mut lines = rebuilt.list.lines.clone();
    let mut kept_info: Vec<LineInfo> = rebuilt.kept.iter().map(|&k| info[k].clone()).collect();

    // a folded line carries what the estimate said of both of its lines
    for &(later, earlier) in &rebuilt.merged {
        if let Some(position) = rebuilt.kept.iter().position(|&k| k == earlier) {
            kept_info[position] = kept_info[position].merge(&info[later]);
        }
    }

    let mut design =
        changes::dry_replay(start, lib, &rebuilt.list).unwrap_or_else(|_| start.clone());
    for (line, line_info) in &plan.inserts {
        let mut line = line.clone();
        if let Edit::InsertBuffer {
            driving_net, loads, ..
        } = &mut line.edit
        {
            if let Some(net) = loads
                .first()
                .and_then(|l| design.find_pin(l))
                .and_then(|p| design.net_of(p))
            {
                *driving_net = design.nets[net].name.clone();
            }
        }
        match design.apply(lib, &line.edit) {
            Ok(()) => {
                lines.push(line);
                kept_info.push(line_info.clone());
            }
            Err(message) => declines.push(
                Decline::new(&line_object(&line), &line_option(&line), "hold_floor")
                    .at("-", message),
            ),
        }
    }
    Revised {
        list: ChangeList::new(list.header.clone(), lines),
        info: kept_info,
        declines,
    }
}

// ============================================================================
// Moving loaded timers from one list to another
// ============================================================================

fn input_output(design: &Design, inst: usize) -> (Option<usize>, Option<usize>) {
    let pins: Vec<usize> = crate::graph::signal_pins(design, inst).collect();
    let input = pins
        .iter()
        .copied()
        .find(|&p| design.pins[p].dir == PinDir::Input);
    let output = pins
        .iter()
        .copied()
        .find(|&p| design.pins[p].dir == PinDir::Output);
    (input, output)
}

fn net_pins(design: &Design, net: usize) -> Vec<String> {
    let mut pins: Vec<String> = design.nets[net]
        .pins
        .iter()
        .map(|&p| design.pin_name(p))
        .collect();
    pins.sort();
    pins
}

// Edits that take a design from what one list leaves to what another
// leaves, so that timers loaded on the first round's database can check a
// back-off without a reroute. The result is checked by applying it.
pub fn transform(
    start: &Design,
    lib: &Library,
    from: &ChangeList,
    to: &ChangeList,
) -> Result<Vec<EditLine>, String> {
    let mut state = changes::dry_replay(start, lib, from).map_err(|f| f.message)?;
    let goal = changes::dry_replay(start, lib, to).map_err(|f| f.message)?;
    let mut lines = Vec::new();
    let mut push = |state: &mut Design, edit: Edit| -> Result<(), String> {
        state.apply(lib, &edit)?;
        lines.push(EditLine { group: 0, edit });
        Ok(())
    };

    // buffers that the goal does not have
    for inst in 0..state.instances.len() {
        if !is_live(&state, inst) || goal.inst(&state.instances[inst].name).is_some() {
            continue;
        }
        let (Some(a), Some(y)) = input_output(&state, inst) else {
            return Err(format!("{} cannot be removed", state.instances[inst].name));
        };
        let edit = Edit::RemoveBuffer {
            inst: state.instances[inst].name.clone(),
            master: state.instances[inst].master.clone(),
            kept_net: state.nets[state.pin_net[a]].name.clone(),
            removed_net: state.nets[state.pin_net[y]].name.clone(),
        };
        push(&mut state, edit)?;
    }

    // masters
    for inst in 0..state.instances.len() {
        if !is_live(&state, inst) {
            continue;
        }
        let name = state.instances[inst].name.clone();
        let Some(g) = goal.inst(&name) else { continue };
        let (old, new) = (
            state.instances[inst].master.clone(),
            goal.instances[g].master.clone(),
        );
        if old == new {
            continue;
        }
        let same_footprint = match (lib.by_name.get(&old), lib.by_name.get(&new)) {
            (Some(a), Some(b)) => lib.vt_siblings.get(a).is_some_and(|v| v.contains(b)),
            _ => false,
        };
        let edit = if same_footprint {
            Edit::Swap {
                inst: name,
                old,
                new,
            }
        } else {
            let place = &goal.instances[g];
            Edit::Resize {
                inst: name,
                old,
                new,
                x: place.x,
                y: place.y,
                orient: place.orient.clone(),
            }
        };
        push(&mut state, edit)?;
    }

    // buffers that the goal has, upstream first; each takes the loads that
    // end up behind it, through buffers still to come
    let missing: Vec<usize> = (0..goal.instances.len())
        .filter(|&g| is_live(&goal, g) && state.inst(&goal.instances[g].name).is_none())
        .collect();
    fn terminal(
        goal: &Design,
        net: usize,
        waiting: &HashSet<usize>,
        out: &mut Vec<String>,
        depth: usize,
    ) {
        for &p in &goal.nets[net].pins {
            if goal.is_driver(p) || depth > 64 {
                continue;
            }
            match goal.pins[p].inst {
                Some(i) if waiting.contains(&i) => {
                    if let (_, Some(y)) = input_output(goal, i) {
                        terminal(goal, goal.pin_net[y], waiting, out, depth + 1);
                    }
                }
                _ => out.push(goal.pin_name(p)),
            }
        }
    }
    let mut left = missing.clone();
    while !left.is_empty() {
        let ready = left.iter().position(|&g| {
            let (a, _) = input_output(&goal, g);
            a.is_some_and(|a| state.net(&goal.nets[goal.pin_net[a]].name).is_some())
        });
        let Some(position) = ready else {
            return Err("inserted buffers have no driving net to start from".into());
        };
        let g = left.remove(position);
        let (Some(a), Some(y)) = input_output(&goal, g) else {
            return Err(format!("{} is not a buffer", goal.instances[g].name));
        };
        let mut loads = Vec::new();
        let remaining: HashSet<usize> = left.iter().copied().collect();
        terminal(&goal, goal.pin_net[y], &remaining, &mut loads, 0);
        let place = &goal.instances[g];
        let edit = Edit::InsertBuffer {
            inst: place.name.clone(),
            master: place.master.clone(),
            x: place.x,
            y: place.y,
            orient: place.orient.clone(),
            driving_net: goal.nets[goal.pin_net[a]].name.clone(),
            new_net: goal.nets[goal.pin_net[y]].name.clone(),
            loads,
        };
        push(&mut state, edit)?;
    }

    // the two designs must now agree net by net
    for (n, net) in goal.nets.iter().enumerate() {
        if net.sigtype == crate::design::REMOVED || crate::graph::is_power_net(&net.sigtype) {
            continue;
        }
        let Some(m) = state.net(&net.name) else {
            return Err(format!("net {} is missing after the transform", net.name));
        };
        if net_pins(&goal, n) != net_pins(&state, m) {
            return Err(format!("net {} differs after the transform", net.name));
        }
    }
    Ok(lines)
}

// ============================================================================
// Parasitics of a list
// ============================================================================

fn named_buffer_pins(lib: &Library, master: &str) -> Option<(String, String)> {
    buffer_pin_names(lib, *lib.by_name.get(master)?)
}

// The tool's RC of every net that a list changes, built from the start's
// parasitics by splicing at each removed buffer; an inserted buffer's new
// net is a short lumped wire. Nets the start has no RC for are left out.
pub fn routes_for(start: &RouteModel, lib: &Library, lines: &[EditLine]) -> RouteModel {
    let mut model = RouteModel::default();
    let get = |model: &RouteModel, net: &str| {
        model.nets.get(net).or_else(|| start.nets.get(net)).cloned()
    };
    let mut gone: HashSet<String> = HashSet::new();
    for line in lines {
        match &line.edit {
            Edit::RemoveBuffer {
                inst,
                master,
                kept_net,
                removed_net,
            } => {
                let Some((a, y)) = named_buffer_pins(lib, master) else {
                    continue;
                };
                let (Some(kept), Some(removed)) = (get(&model, kept_net), get(&model, removed_net))
                else {
                    continue;
                };
                if let Some(merged) = kept.splice(
                    &format!("{}/{}", inst, a),
                    &removed,
                    &format!("{}/{}", inst, y),
                ) {
                    model.nets.insert(kept_net.clone(), merged);
                }
                model.nets.remove(removed_net);
                gone.insert(removed_net.clone());
            }
            Edit::InsertBuffer {
                inst,
                master,
                driving_net,
                new_net,
                loads,
                ..
            } => {
                let Some((a, y)) = named_buffer_pins(lib, master) else {
                    continue;
                };
                let input = format!("{}/{}", inst, a);
                if let Some(mut driving) = get(&model, driving_net) {
                    let at = loads.first().and_then(|l| driving.node_of(l)).unwrap_or(0);
                    driving.pins.retain(|(p, _)| !loads.contains(p));
                    driving.pins.push((input, at));
                    model.nets.insert(driving_net.clone(), driving);
                }
                let mut pins = vec![format!("{}/{}", inst, y)];
                pins.extend(loads.iter().cloned());
                model
                    .nets
                    .insert(new_net.clone(), Rc::lumped(&pins, 0.2 * loads.len() as f64));
                gone.remove(new_net);
            }
            _ => {}
        }
    }
    model
}

pub fn annotation(start: &RouteModel, overlay: &RouteModel, net: &str) -> Option<Rc> {
    overlay
        .nets
        .get(net)
        .or_else(|| start.nets.get(net))
        .cloned()
}

// nets whose pins differ between two designs, by name
pub fn changed_nets(before: &Design, after: &Design) -> Vec<String> {
    let mut names = Vec::new();
    for (n, net) in after.nets.iter().enumerate() {
        if net.sigtype == crate::design::REMOVED || crate::graph::is_power_net(&net.sigtype) {
            continue;
        }
        let same = before
            .net(&net.name)
            .is_some_and(|m| net_pins(before, m) == net_pins(after, n));
        if !same {
            names.push(net.name.clone());
        }
    }
    names
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::batch::tests::{add_zero_endpoint, floors, start};
    use crate::changes::Header;
    use crate::estimate::testlib;
    use crate::model::Scene;

    fn header() -> Header {
        Header {
            start: "0".repeat(64),
            settings: "0".repeat(64),
            dbu: 1000,
        }
    }

    fn remove(inst: &str, master: &str, kept: &str, removed: &str) -> EditLine {
        EditLine {
            group: 0,
            edit: Edit::RemoveBuffer {
                inst: inst.into(),
                master: master.into(),
                kept_net: kept.into(),
                removed_net: removed.into(),
            },
        }
    }

    // A resize in place on the row at y = 0
    fn resize(inst: &str, old: &str, new: &str, x: i64) -> EditLine {
        EditLine {
            group: 0,
            edit: Edit::Resize {
                inst: inst.into(),
                old: old.into(),
                new: new.into(),
                x,
                y: 0,
                orient: "R0".into(),
            },
        }
    }

    fn swap(inst: &str, old: &str, new: &str) -> EditLine {
        EditLine {
            group: 0,
            edit: Edit::Swap {
                inst: inst.into(),
                old: old.into(),
                new: new.into(),
            },
        }
    }

    static NO_PATTERNS: Patterns = Patterns {
        instances: Vec::new(),
        nets: Vec::new(),
        dont_use: Vec::new(),
    };
    static NO_ISSUES: RouteIssues = RouteIssues {
        start_markers: Vec::new(),
        violations: Vec::new(),
        blocked: Vec::new(),
    };

    fn short(sources: &[&str], bbox: [i64; 4]) -> Marker {
        Marker {
            kind: "Short".into(),
            layer: "M2".into(),
            bbox,
            sources: sources.iter().map(|s| s.to_string()).collect(),
        }
    }

    // No protection patterns, no estimator, a 2 ps path margin
    fn context<'a>(
        lib: &'a Library,
        design: &'a Design,
        graph: &'a Graph,
        floors: &'a Floors,
        issues: &'a RouteIssues,
        radius: i64,
    ) -> Context<'a> {
        Context {
            lib,
            design,
            graph,
            floors,
            patterns: &NO_PATTERNS,
            issues,
            est: None,
            margin: 2.0,
            radius,
            accepted: &[],
        }
    }

    fn scene_timings(timing: &[(Scene, SceneTiming)]) -> Vec<SceneTiming> {
        timing.iter().map(|(_, t)| t.clone()).collect()
    }

    fn names(design: &Design, net: &str) -> Vec<String> {
        net_pins(design, design.net(net).unwrap())
    }

    // n0 - B1 - n1 - B2 - n2: both hold buffers removed, then B1 reverted.
    // The rebuilt list removes B2 from n1 rather than from n0.
    #[test]
    fn hold_chain_rebuilds_fresh_nets() {
        let lib = testlib::library();
        let design = testlib::chain(&["HBx1p_SL", "HBx1p_SL"]);
        let list = ChangeList::new(
            header(),
            vec![
                remove("u0", "HBx1p_SL", "n0", "n1"),
                remove("u1", "HBx1p_SL", "n0", "n2"),
            ],
        );
        changes::dry_replay(&design, &lib, &list).unwrap();
        let info = vec![LineInfo::default(), LineInfo::default()];
        let plan = Plan {
            revert: vec![(0, Decline::new("u0", "remove_buffer", "backoff_hold"))],
            ..Default::default()
        };
        let revised = revise(&design, &lib, &list, &info, &plan);
        assert_eq!(
            revised.list.lines,
            vec![remove("u1", "HBx1p_SL", "n1", "n2")]
        );
        assert_eq!(revised.declines.len(), 1);
        let after = changes::dry_replay(&design, &lib, &revised.list).unwrap();
        assert_eq!(names(&after, "n1"), vec!["r1/D", "u0/Y"]);

        // the loaded timers go from the old list to the new one
        let lines = transform(&design, &lib, &list, &revised.list).unwrap();
        assert!(
            matches!(&lines[0].edit, Edit::InsertBuffer { inst, driving_net, new_net, loads, .. }
            if inst == "u0" && driving_net == "n0" && new_net == "n1" && *loads == vec!["r1/D".to_string()])
        );
    }

    // A swap then a resize of the same cell: reverting the swap takes the
    // resize with it, since its old master no longer exists.
    #[test]
    fn swap_then_resize() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx4_SL"]);
        let list = ChangeList::new(
            header(),
            vec![
                swap("u0", "BUFx4_SL", "BUFx4_L"),
                resize("u0", "BUFx4_L", "BUFx2_L", 1000),
            ],
        );
        let info = vec![LineInfo::default(); 2];

        let plan = Plan {
            revert: vec![(0, Decline::new("u0", "swap", "backoff_setup"))],
            ..Default::default()
        };
        let revised = revise(&design, &lib, &list, &info, &plan);
        assert!(revised.list.lines.is_empty());
        assert_eq!(revised.declines[1].reason, "dependency");

        // reverting only the resize keeps the swap
        let plan = Plan {
            revert: vec![(1, Decline::new("u0", "resize", "backoff_electric"))],
            ..Default::default()
        };
        let revised = revise(&design, &lib, &list, &info, &plan);
        assert_eq!(revised.list.lines, vec![swap("u0", "BUFx4_SL", "BUFx4_L")]);
        let lines = transform(&design, &lib, &list, &revised.list).unwrap();
        assert!(
            matches!(&lines[0].edit, Edit::Resize { old, new, .. } if old == "BUFx2_L" && new == "BUFx4_L")
        );
    }

    // A swap and a later resize of one cell that the rebuild folds into one
    // line keep the estimate of both.
    #[test]
    fn folded_line_keeps_both_infos() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx4_SL", "BUFx2_SL"]);
        let list = ChangeList::new(
            header(),
            vec![
                swap("u0", "BUFx4_SL", "BUFx4_L"),
                swap("u1", "BUFx2_SL", "BUFx2_L"),
                resize("u0", "BUFx4_L", "BUFx2_L", 1000),
            ],
        );
        let info = vec![
            LineInfo {
                sites: vec!["u0/Y".into()],
                late: [4.0, 2.0],
                deltas: [
                    vec![("u0/Y".into(), 4.0, -0.5)],
                    vec![("u0/Y".into(), 2.0, -0.25)],
                ],
                nets: vec!["n1".into()],
                pins: vec!["u0/Y".into()],
                at: None,
            },
            LineInfo {
                sites: vec!["u1/Y".into()],
                late: [3.0, 1.0],
                deltas: [
                    vec![("u1/Y".into(), 3.0, 0.0)],
                    vec![("u1/Y".into(), 1.0, 0.0)],
                ],
                ..Default::default()
            },
            LineInfo {
                sites: vec!["u0/A".into(), "u0/Y".into()],
                late: [6.0, 3.0],
                deltas: [
                    vec![("u0/A".into(), -1.0, -1.0), ("u0/Y".into(), 6.0, 0.0)],
                    vec![("u0/A".into(), -0.5, -0.5), ("u0/Y".into(), 3.0, 0.0)],
                ],
                nets: vec!["n0".into(), "n1".into()],
                pins: vec!["u1/A".into()],
                at: Some((1000, 0)),
            },
        ];
        let plan = Plan {
            revert: vec![(1, Decline::new("u1", "swap", "backoff_setup"))],
            ..Default::default()
        };
        let revised = revise(&design, &lib, &list, &info, &plan);
        assert_eq!(revised.list.lines.len(), 1);
        assert!(matches!(
            &revised.list.lines[0].edit,
            Edit::Resize { old, new, .. } if old == "BUFx4_SL" && new == "BUFx2_L"
        ));
        assert_eq!(revised.info, vec![info[0].merge(&info[2])]);
        assert_eq!(
            revised.info[0],
            LineInfo {
                sites: vec!["u0/A".into(), "u0/Y".into()],
                late: [10.0, 5.0],
                deltas: [
                    vec![("u0/Y".into(), 10.0, -0.5), ("u0/A".into(), -1.0, -1.0)],
                    vec![("u0/Y".into(), 5.0, -0.25), ("u0/A".into(), -0.5, -0.5)],
                ],
                nets: vec!["n0".into(), "n1".into()],
                pins: vec!["u0/Y".into(), "u1/A".into()],
                at: Some((1000, 0)),
            }
        );
    }

    // A rebuffered group is reverted whole, and a later swap of one of its
    // new buffers goes with it.
    #[test]
    fn group_reverts_whole() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_SL", "BUFx2_SL", "BUFx2_SL"]);
        let mut list_lines = vec![
            remove("u0", "BUFx2_SL", "n0", "n1"),
            remove("u1", "BUFx2_SL", "n0", "n2"),
        ];
        for l in list_lines.iter_mut() {
            l.group = 7;
        }
        list_lines.push(EditLine {
            group: 7,
            edit: Edit::InsertBuffer {
                inst: "rc_buf1".into(),
                master: "BUFx4_SL".into(),
                x: 1500,
                y: 0,
                orient: "R0".into(),
                driving_net: "n0".into(),
                new_net: "rc_net1".into(),
                loads: vec!["u2/A".into()],
            },
        });
        list_lines.push(swap("rc_buf1", "BUFx4_SL", "BUFx4_R"));
        list_lines.push(swap("u2", "BUFx2_SL", "BUFx2_L"));
        let list = ChangeList::new(header(), list_lines);
        changes::dry_replay(&design, &lib, &list).unwrap();
        let plan = Plan {
            revert: vec![(1, Decline::new("u1", "remove_buffer", "backoff_setup"))],
            ..Default::default()
        };
        let revised = revise(&design, &lib, &list, &vec![LineInfo::default(); 5], &plan);
        assert_eq!(revised.list.lines, vec![swap("u2", "BUFx2_SL", "BUFx2_L")]);
        let reasons: Vec<&str> = revised.declines.iter().map(|d| d.reason).collect();
        assert_eq!(
            reasons,
            vec!["backoff_setup", "dependency", "dependency", "dependency"]
        );

        // the timers reinsert both buffers and drop the new one
        let lines = transform(&design, &lib, &list, &revised.list).unwrap();
        let kinds: Vec<&str> = lines.iter().map(|l| changes::kind_name(&l.edit)).collect();
        assert_eq!(
            kinds,
            vec!["remove_buffer", "insert_buffer", "insert_buffer"]
        );
    }

    #[test]
    fn setup_miss_reverts_swaps_first_and_hold_miss_gets_a_buffer() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_SL", "BUFx4_SL", "INVx2_SL"]);
        let graph = Graph::build(&design, &lib);
        // start: r1/D at 30 ps setup and 8 ps hold in every scene; WNS 0
        let mut timing = start(&design, 30.0, 8.0);
        add_zero_endpoint(&mut timing);
        let floors = floors(&timing);
        let list = ChangeList::new(
            header(),
            vec![
                resize("u1", "BUFx4_SL", "BUFx2_SL", 2000),
                swap("u0", "BUFx2_SL", "BUFx2_L"),
            ],
        );
        let info = vec![
            LineInfo {
                sites: vec!["u1/Y".into()],
                late: [12.0, 6.0],
                deltas: [
                    vec![("u1/Y".into(), 12.0, 0.0)],
                    vec![("u1/Y".into(), 6.0, 0.0)],
                ],
                ..Default::default()
            },
            LineInfo {
                sites: vec!["u0/Y".into()],
                late: [8.0, 4.0],
                deltas: [
                    vec![("u0/Y".into(), 8.0, 0.0)],
                    vec![("u0/Y".into(), 4.0, 0.0)],
                ],
                ..Default::default()
            },
        ];

        // setup falls to -4 at func/slow (bar 0): the swap goes first
        let mut after = scene_timings(&timing);
        for e in after[0].endpoints.iter_mut().filter(|e| e.pin == "r1/D") {
            e.setup_slack = Some(-4.0);
        }
        for p in after[0].pins.values_mut() {
            p.setup_slack = Some(-4.0);
        }
        let ctx = context(&lib, &design, &graph, &floors, &NO_ISSUES, 2000);
        let planned = plan(&ctx, &list, &info, &after);
        let reverted: Vec<usize> = planned.revert.iter().map(|(k, _)| *k).collect();
        assert_eq!(reverted, vec![1]);
        assert_eq!(planned.revert[0].1.reason, "backoff_setup");
        assert_eq!(planned.revert[0].1.scene, "func/slow");

        // a hold miss with no edit to blame gets a delay buffer
        let views = testlib::Views::new(&graph, &timing[0].1, &timing[1].1);
        let est = views.estimator(&lib, &design, &graph);
        let ctx = Context {
            est: Some(&est),
            ..ctx
        };
        let mut after = scene_timings(&timing);
        for e in after[3].endpoints.iter_mut().filter(|e| e.pin == "r1/D") {
            e.hold_slack = Some(-3.0);
        }
        let planned = plan(&ctx, &list, &info, &after);
        assert!(planned.revert.is_empty());
        assert_eq!(planned.inserts.len(), 1);
        let (line, _) = &planned.inserts[0];
        assert!(
            matches!(&line.edit, Edit::InsertBuffer { loads, driving_net, .. }
            if *loads == vec!["r1/D".to_string()] && driving_net == "n3")
        );
        let revised = revise(&design, &lib, &list, &info, &planned);
        assert_eq!(revised.list.lines.len(), 3);
        changes::dry_replay(&design, &lib, &revised.list).unwrap();

        // the parasitics of the new list cover the new net
        let model = routes_for(&RouteModel::default(), &lib, &revised.list.lines);
        assert!(model.nets.keys().any(|n| n.starts_with("reclaim_hold_net")));
    }

    #[test]
    fn route_marker_near_a_resize_reverts_it() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx4_SL", "BUFx4_SL"]);
        let graph = Graph::build(&design, &lib);
        let timing = start(&design, 30.0, 8.0);
        let floors = floors(&timing);
        let list = ChangeList::new(
            header(),
            vec![
                swap("u0", "BUFx4_SL", "BUFx4_L"),
                resize("u1", "BUFx4_SL", "BUFx2_SL", 2000),
            ],
        );
        let info = vec![
            LineInfo {
                at: Some((1000, 0)),
                nets: vec!["n9".into()],
                ..Default::default()
            },
            LineInfo {
                at: Some((2000, 0)),
                ..Default::default()
            },
        ];
        let issues = RouteIssues {
            start_markers: Vec::new(),
            violations: vec![short(&["net:n1", "net:n2"], [2250, 50, 2350, 150])],
            blocked: vec!["n9".into()],
        };
        let ctx = context(&lib, &design, &graph, &floors, &issues, 500);
        let timings = scene_timings(&timing);
        let planned = plan(&ctx, &list, &info, &timings);
        // the swap moved nothing, so a lost pin on its net is not its doing
        let reverted: Vec<(usize, &str)> =
            planned.revert.iter().map(|(k, d)| (*k, d.reason)).collect();
        assert_eq!(reverted, vec![(1, "backoff_route")]);
    }

    #[test]
    fn drc_markers_parse_from_the_report_row() {
        assert_eq!(parse_markers("").unwrap(), Vec::new());
        assert_eq!(parse_markers("  ").unwrap(), Vec::new());
        let found = parse_markers(
            r"{Short M2 1500 2000 2500 3000 {net:net773 net:net819}} {{Metal Spacing} M3 0 0 100 101 {}} {EOL M4 -10 5 10 7 {{net:a\[3\]}}}",
        )
        .unwrap();
        assert_eq!(found.len(), 3);
        assert_eq!(
            found[0],
            short(&["net:net773", "net:net819"], [1500, 2000, 2500, 3000])
        );
        assert_eq!(found[0].centre(), (2000, 2500));
        assert_eq!(found[1].kind, "Metal Spacing");
        assert!(found[1].sources.is_empty());
        assert_eq!(found[1].centre(), (50, 51));
        assert_eq!(found[2].sources, vec![r"net:a\[3\]".to_string()]);

        // every malformed entry is refused and named
        for bad in [
            "{Short M2 1 2 3 {net:a}}",
            "{Short M2 1 2 3 4 {net:a} extra}",
            "{Short M2 1.5 2 3 4 {net:a}}",
            "{Short M2 5 2 3 4 {net:a}}",
            "{{} M2 1 2 3 4 {net:a}}",
            "{Short M2 1 2 3 4 {net:a}",
            "{Short M2 1 2 3 4 {net:a}}x",
        ] {
            assert!(parse_markers(bad).is_err(), "{} was read", bad);
        }
        let message =
            parse_markers("{Short M2 1 2 3 4 {net:a}} {Short M2 1 2 x 4 {}}").unwrap_err();
        assert!(message.contains("{Short M2 1 2 x 4 {}}"), "{}", message);
    }

    #[test]
    fn a_start_marker_needs_its_type_layer_sources_and_a_touching_box() {
        let start = vec![short(
            &["net:net773", "net:net819"],
            [1000, 1000, 2000, 2000],
        )];
        let same = short(&["net:net819", "net:net773"], [2000, 2000, 2100, 2100]);
        assert!(is_start_marker(&same, &start));
        assert!(is_start_marker(
            &short(&["net:net773", "net:net819"], [1500, 1500, 1600, 1600]),
            &start
        ));

        let apart = short(&["net:net773", "net:net819"], [2001, 1500, 2100, 1600]);
        let other_nets = short(
            &["net:_00906_", "net:clknet_leaf_3"],
            [1500, 1500, 1600, 1600],
        );
        let one_net = short(&["net:net773"], [1500, 1500, 1600, 1600]);
        let mut other_layer = same.clone();
        other_layer.layer = "M3".into();
        let mut other_kind = same.clone();
        other_kind.kind = "EOL".into();
        for marker in [&apart, &other_nets, &one_net, &other_layer, &other_kind] {
            assert!(!is_start_marker(marker, &start), "{:?}", marker);
        }

        let markers = vec![same.clone(), other_nets.clone(), apart.clone()];
        assert_eq!(new_markers(&markers, &start), vec![&other_nets, &apart]);
        assert_eq!(new_markers(&markers, &[]).len(), 3);
    }

    // The start's short between two nets and a result's short between two
    // others: the counts are equal, and the result's short still takes back
    // the edit beside it. The start's own short reverts nothing.
    #[test]
    fn a_short_on_other_nets_is_new_whatever_the_count() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx4_SL", "BUFx4_SL"]);
        let graph = Graph::build(&design, &lib);
        let timing = start(&design, 30.0, 8.0);
        let floors = floors(&timing);
        let list = ChangeList::new(header(), vec![resize("u1", "BUFx4_SL", "BUFx2_SL", 2000)]);
        let info = vec![LineInfo {
            at: Some((2000, 0)),
            ..Default::default()
        }];
        let timings = scene_timings(&timing);
        let start_short = short(&["net:a", "net:b"], [9000, 9000, 9100, 9100]);
        let reverted = |violations: Vec<Marker>| {
            let issues = RouteIssues {
                start_markers: vec![start_short.clone()],
                violations,
                blocked: Vec::new(),
            };
            let ctx = context(&lib, &design, &graph, &floors, &issues, 500);
            let planned = plan(&ctx, &list, &info, &timings);
            planned
                .revert
                .iter()
                .map(|(k, d)| (*k, d.reason, d.detail.clone()))
                .collect::<Vec<_>>()
        };
        assert_eq!(
            reverted(vec![short(&["net:c", "net:d"], [2250, 50, 2350, 150])]),
            vec![(
                0,
                "backoff_route",
                "new DRC marker at (2.300, 0.100) um, 0.000 um away".to_string()
            )]
        );
        assert!(reverted(vec![start_short.clone()]).is_empty());
    }

    // Every line of a rebuilt tree carries the estimate of the whole tree.
    // A hold miss counts the tree once, so it also takes back the swap that
    // the tree alone does not cover, and the tree goes back whole.
    #[test]
    fn tree_group_counts_once_and_reverts_whole() {
        let lib = testlib::library();
        let design = testlib::chain(&["BUFx2_SL", "BUFx2_SL", "BUFx2_SL"]);
        let graph = Graph::build(&design, &lib);
        let timing = start(&design, 30.0, 8.0);
        let floors = floors(&timing);
        let mut tree = vec![
            remove("u0", "BUFx2_SL", "n0", "n1"),
            EditLine {
                group: 0,
                edit: Edit::Reroute { net: "n0".into() },
            },
        ];
        for line in tree.iter_mut() {
            line.group = 4;
        }
        let mut lines = tree;
        lines.push(swap("u2", "BUFx2_SL", "BUFx2_L"));
        let list = ChangeList::new(header(), lines);
        changes::dry_replay(&design, &lib, &list).unwrap();
        let tree_info = LineInfo {
            sites: vec!["u1/A".into()],
            deltas: [
                vec![("u1/A".into(), 0.0, -2.0)],
                vec![("u1/A".into(), 0.0, -1.5)],
            ],
            ..Default::default()
        };
        let info = vec![
            tree_info.clone(),
            tree_info,
            LineInfo {
                sites: vec!["u2/Y".into()],
                deltas: [
                    vec![("u2/Y".into(), 0.0, -1.0)],
                    vec![("u2/Y".into(), 0.0, -1.0)],
                ],
                ..Default::default()
            },
        ];

        // hold at test/fast falls 2.5 ps below its bar of 0
        let mut after = scene_timings(&timing);
        for e in after[3].endpoints.iter_mut().filter(|e| e.pin == "r1/D") {
            e.hold_slack = Some(-2.5);
        }
        for p in after[3].pins.values_mut() {
            p.hold_slack = Some(-2.5);
        }
        let ctx = context(&lib, &design, &graph, &floors, &NO_ISSUES, 500);
        let planned = plan(&ctx, &list, &info, &after);
        let mut reverted: Vec<usize> = planned.revert.iter().map(|(k, _)| *k).collect();
        reverted.sort_unstable();
        assert_eq!(reverted, vec![0, 2]);
        assert!(planned
            .revert
            .iter()
            .all(|(_, d)| d.reason == "backoff_hold"));

        let revised = revise(&design, &lib, &list, &info, &planned);
        assert!(revised.list.lines.is_empty());
        let dropped: Vec<(&str, &str)> = revised
            .declines
            .iter()
            .map(|d| (d.object.as_str(), d.reason))
            .collect();
        assert_eq!(dropped.len(), 3);
        assert!(dropped.contains(&("n0", "dependency")));
    }
}
