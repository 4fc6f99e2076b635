// ----------------------------------------------------------------------------
// floors.rs : bar and spending floors, guards and reroute noise
// ----------------------------------------------------------------------------

use std::collections::{HashMap, HashSet};

use serde_json::{json, Value};

use crate::estimate::{Check, FAST, SLOW};
use crate::model::{Scene, SceneTiming};

pub const TOLERANCE: f64 = 0.01;

// Slack and floor are read with three decimals, so a difference of exactly
// the tolerance must not fail by the rounding of the subtraction.
pub const ROUNDING: f64 = 1e-6;

#[derive(Clone, Copy, Debug, PartialEq)]
pub struct Guards {
    pub setup: f64,
    pub hold: f64,
}

// ============================================================================
// Reroute noise
// ============================================================================

#[derive(Clone, Debug, Default, PartialEq)]
pub struct SceneNoise {
    pub scene: String,
    pub endpoints: usize,
    pub setup_loss: f64,
    pub hold_loss: f64,
    pub wns_start: f64,
    pub wns_replay: f64,
    pub tns_start: f64,
    pub tns_replay: f64,
    pub hold_worst_start: f64,
    pub hold_worst_replay: f64,
    pub slew_noise: f64,
    pub cap_noise: f64,
    // largest rise of a pin's slew as a fraction of its start slew, over the
    // pins whose start slew is at least half their limit
    pub slew_noise_rel: f64,
    // each endpoint's setup and hold slack after the reroute less before, ps
    pub moves: HashMap<String, (f64, f64)>,
}

impl SceneNoise {
    // how far the reroute moved the scene's WNS and TNS, either way; a scene
    // whose figures were not read moved nothing that can be relied on
    pub fn wns_move(&self) -> f64 {
        let moved = (self.wns_replay - self.wns_start).abs();
        if moved.is_finite() {
            moved
        } else {
            f64::NEG_INFINITY
        }
    }

    pub fn tns_move(&self) -> f64 {
        let moved = (self.tns_replay - self.tns_start).abs();
        if moved.is_finite() {
            moved
        } else {
            f64::NEG_INFINITY
        }
    }
}

#[derive(Clone, Debug, Default, PartialEq)]
pub struct Noise {
    pub changes: String,
    pub nets: Vec<String>,
    pub net_count: usize,
    pub setup: f64,
    pub hold: f64,
    pub scenes: Vec<SceneNoise>,
}

pub fn wns_tns(timing: &SceneTiming) -> (f64, f64) {
    let mut wns = f64::INFINITY;
    let mut tns = 0.0;
    for e in &timing.endpoints {
        if let Some(s) = e.setup_slack {
            wns = wns.min(s);
            tns += s.min(0.0);
        }
    }
    (if wns.is_finite() { wns } else { 0.0 }, tns)
}

pub fn worst_hold(timing: &SceneTiming) -> f64 {
    let worst = timing
        .endpoints
        .iter()
        .filter_map(|e| e.hold_slack)
        .fold(f64::INFINITY, f64::min);
    if worst.is_finite() {
        worst
    } else {
        0.0
    }
}

fn round3(x: f64) -> f64 {
    (x * 1000.0).round() / 1000.0
}

impl Noise {
    // Largest move of any endpoint's slack, either way, between the start
    // and a replay that rerouted the same nets with no edit, by scene.
    pub fn measure(
        start: &[(Scene, SceneTiming)],
        replay: &[(Scene, SceneTiming)],
        changes: &str,
        net_count: usize,
    ) -> Noise {
        let mut noise = Noise {
            changes: changes.to_string(),
            net_count,
            ..Default::default()
        };
        for (scene, before) in start {
            let Some((_, after)) = replay.iter().find(|(s, _)| s == scene) else {
                continue;
            };
            let after_by: HashMap<&str, _> = after
                .endpoints
                .iter()
                .map(|e| (e.pin.as_str(), e))
                .collect();
            let mut row = SceneNoise {
                scene: scene.name(),
                ..Default::default()
            };
            for e in &before.endpoints {
                let Some(a) = after_by.get(e.pin.as_str()) else {
                    continue;
                };
                row.endpoints += 1;
                let mut moved = (0.0, 0.0);
                if let (Some(x), Some(y)) = (e.setup_slack, a.setup_slack) {
                    row.setup_loss = row.setup_loss.max((x - y).abs());
                    moved.0 = y - x;
                }
                if let (Some(x), Some(y)) = (e.hold_slack, a.hold_slack) {
                    row.hold_loss = row.hold_loss.max((x - y).abs());
                    moved.1 = y - x;
                }
                if moved != (0.0, 0.0) {
                    row.moves.insert(e.pin.clone(), moved);
                }
            }
            // largest rise of any pin's slew and load
            for (pin, b) in &before.pins {
                let Some(a) = after.pins.get(pin) else {
                    continue;
                };
                if let (Some(x), Some(y)) = (b.slew, a.slew) {
                    row.slew_noise = row.slew_noise.max(y - x);
                    if let Some(limit) = b.max_slew {
                        if x > 0.0 && x >= 0.5 * limit {
                            row.slew_noise_rel = row.slew_noise_rel.max((y - x) / x);
                        }
                    }
                }
                if let (Some(x), Some(y)) = (b.cap, a.cap) {
                    row.cap_noise = row.cap_noise.max(y - x);
                }
            }
            (row.wns_start, row.tns_start) = wns_tns(before);
            (row.wns_replay, row.tns_replay) = wns_tns(after);
            row.hold_worst_start = worst_hold(before);
            row.hold_worst_replay = worst_hold(after);
            noise.setup = noise.setup.max(row.setup_loss);
            noise.hold = noise.hold.max(row.hold_loss);
            noise.scenes.push(row);
        }
        noise
    }

    pub fn to_json(&self) -> String {
        let mut scenes = serde_json::Map::new();
        for s in &self.scenes {
            scenes.insert(
                s.scene.clone(),
                json!({
                    "setup": round3(s.setup_loss),
                    "hold": round3(s.hold_loss),
                    "endpoints": s.endpoints,
                    "wns_start": round3(s.wns_start),
                    "wns_replay": round3(s.wns_replay),
                    "tns_start": round3(s.tns_start),
                    "tns_replay": round3(s.tns_replay),
                    "hold_worst_start": round3(s.hold_worst_start),
                    "hold_worst_replay": round3(s.hold_worst_replay),
                    "setup_noise": round3(s.setup_loss),
                    "hold_noise": round3(s.hold_loss),
                    "wns_change": round3(s.wns_replay - s.wns_start),
                    "tns_change": round3(s.tns_replay - s.tns_start),
                    "slew_noise": round3(s.slew_noise),
                    "slew_noise_rel": round3(s.slew_noise_rel),
                    "cap_noise": round3(s.cap_noise),
                }),
            );
        }
        let value = json!({
            "format": "reclaim-noise",
            "version": 1,
            "changes": self.changes,
            "nets": self.nets,
            "net_count": self.net_count,
            "setup": round3(self.setup),
            "hold": round3(self.hold),
            "scenes": Value::Object(scenes),
        });
        serde_json::to_string_pretty(&value).unwrap_or_default() + "\n"
    }

    pub fn from_json(text: &str) -> Result<Noise, String> {
        let value: Value = serde_json::from_str(text).map_err(|e| format!("noise file: {}", e))?;
        if value.get("format").and_then(Value::as_str) != Some("reclaim-noise") {
            return Err("noise file: format is not reclaim-noise".into());
        }
        if value.get("version").and_then(Value::as_u64) != Some(1) {
            return Err("noise file: unsupported version".into());
        }
        let number = |v: &Value, key: &str| -> Result<f64, String> {
            v.get(key)
                .and_then(Value::as_f64)
                .ok_or_else(|| format!("noise file: {} is missing or not a number", key))
        };
        // A bare count in nets is read as the summary's reader reads it, so
        // a file that reclaim check accepts is never refused by the run.
        let (nets, net_count) = match value.get("nets") {
            Some(Value::Array(items)) => {
                let nets: Vec<String> = items
                    .iter()
                    .map(|v| v.as_str().map(str::to_string))
                    .collect::<Option<_>>()
                    .ok_or("noise file: nets is not a list of net names")?;
                let count = match value.get("net_count") {
                    Some(count) => count
                        .as_u64()
                        .ok_or("noise file: net_count is not a count")?
                        as usize,
                    None => nets.len(),
                };
                (nets, count)
            }
            Some(count) => {
                let count = count
                    .as_u64()
                    .ok_or("noise file: nets is not a list of net names")?;
                (Vec::new(), count as usize)
            }
            None => return Err("noise file: nets is missing".into()),
        };
        let mut noise = Noise {
            changes: value
                .get("changes")
                .and_then(Value::as_str)
                .unwrap_or("")
                .to_string(),
            nets,
            net_count,
            setup: number(&value, "setup")?,
            hold: number(&value, "hold")?,
            scenes: Vec::new(),
        };
        let scenes = value
            .get("scenes")
            .and_then(Value::as_object)
            .ok_or("noise file: scenes is missing")?;
        // WNS and TNS may be absent, and then no miss is forgiven as noise
        for (name, s) in scenes {
            let optional = |key: &str| s.get(key).and_then(Value::as_f64);
            let wns = optional("wns_start").zip(optional("wns_replay"));
            let tns = optional("tns_start").zip(optional("tns_replay"));
            let (wns_start, wns_replay) = wns.unwrap_or((f64::INFINITY, f64::NEG_INFINITY));
            let (tns_start, tns_replay) = tns.unwrap_or((f64::INFINITY, f64::NEG_INFINITY));
            noise.scenes.push(SceneNoise {
                scene: name.clone(),
                endpoints: s.get("endpoints").and_then(Value::as_u64).unwrap_or(0) as usize,
                setup_loss: number(s, "setup")?,
                hold_loss: number(s, "hold")?,
                wns_start,
                wns_replay,
                tns_start,
                tns_replay,
                hold_worst_start: optional("hold_worst_start").unwrap_or(0.0),
                hold_worst_replay: optional("hold_worst_replay").unwrap_or(0.0),
                slew_noise: optional("slew_noise").unwrap_or(0.0),
                cap_noise: optional("cap_noise").unwrap_or(0.0),
                slew_noise_rel: optional("slew_noise_rel").unwrap_or(0.0),
                moves: HashMap::new(),
            });
        }
        if noise.setup < 0.0 || noise.hold < 0.0 {
            return Err("noise file: negative noise".into());
        }
        Ok(noise)
    }

    pub fn scene(&self, name: &str) -> Option<&SceneNoise> {
        self.scenes.iter().find(|s| s.scene == name)
    }

    // noise_endpoints.tsv: the endpoints that moved by more than the
    // tolerance either way
    pub fn endpoints_tsv(&self) -> String {
        let mut rows = Vec::new();
        for s in &self.scenes {
            for (pin, &(setup, hold)) in &s.moves {
                if setup.abs() > TOLERANCE + ROUNDING || hold.abs() > TOLERANCE + ROUNDING {
                    rows.push((s.scene.clone(), pin.clone(), setup, hold));
                }
            }
        }
        rows.sort_by(|a, b| (&a.0, &a.1).cmp(&(&b.0, &b.1)));
        let mut text = String::from(ENDPOINT_NOISE_HEADER);
        text.push('\n');
        for (scene, pin, setup, hold) in rows {
            text.push_str(&format!("{}\t{}\t{:.3}\t{:.3}\n", scene, pin, setup, hold));
        }
        text
    }

    pub fn endpoint_noise(&self) -> EndpointNoise {
        let mut noise = EndpointNoise::default();
        for s in &self.scenes {
            for (pin, &moved) in &s.moves {
                noise.moves.insert((s.scene.clone(), pin.clone()), moved);
            }
        }
        noise
    }
}

// ============================================================================
// Reroute noise per endpoint
// ============================================================================

pub const ENDPOINT_NOISE_HEADER: &str = "scene\tendpoint\tsetup_move\thold_move";

// How far a no-edit reroute moved each endpoint's setup and hold slack, by
// scene, after less before. A reroute moves slack either way, so an
// endpoint's noise is the size of its move. An endpoint that the file does
// not name did not move.
#[derive(Clone, Debug, Default, PartialEq)]
pub struct EndpointNoise {
    pub moves: HashMap<(String, String), (f64, f64)>,
}

impl EndpointNoise {
    pub fn parse(text: &str) -> Result<EndpointNoise, String> {
        let mut lines = text.lines().enumerate();
        match lines.next() {
            Some((_, header)) if header.trim_end() == ENDPOINT_NOISE_HEADER => {}
            _ => return Err(format!("line 1: the header is not {}", ENDPOINT_NOISE_HEADER.replace('\t', " "))),
        }
        let mut noise = EndpointNoise::default();
        for (index, line) in lines {
            if line.trim().is_empty() {
                continue;
            }
            let fields: Vec<&str> = line.split('\t').collect();
            let number = |field: &str| -> Result<f64, String> {
                match field.parse::<f64>() {
                    Ok(x) if x.is_finite() => Ok(x),
                    _ => Err(format!("line {}: {} is not a slack move in ps", index + 1, field)),
                }
            };
            if fields.len() != 4 || fields[0].is_empty() || fields[1].is_empty() {
                return Err(format!("line {}: expected scene, endpoint, setup_move, hold_move", index + 1));
            }
            let moved = (number(fields[2])?, number(fields[3])?);
            let key = (fields[0].to_string(), fields[1].to_string());
            if noise.moves.insert(key, moved).is_some() {
                return Err(format!("line {}: {} {} is given twice", index + 1, fields[0], fields[1]));
            }
        }
        Ok(noise)
    }

    // the endpoint's setup and hold noise, the size of each move
    pub fn get(&self, scene: &str, pin: &str) -> (f64, f64) {
        self.moves
            .get(&(scene.to_string(), pin.to_string()))
            .map(|&(setup, hold)| (setup.abs(), hold.abs()))
            .unwrap_or((0.0, 0.0))
    }

    // the larger move of either file at each endpoint
    pub fn merge(&mut self, other: &EndpointNoise) {
        for (key, &(setup, hold)) in &other.moves {
            let entry = self.moves.entry(key.clone()).or_insert((0.0, 0.0));
            if setup.abs() > entry.0.abs() {
                entry.0 = setup;
            }
            if hold.abs() > entry.1.abs() {
                entry.1 = hold;
            }
        }
    }
}

pub fn guards(setup: f64, hold: f64, noise: Option<&Noise>) -> Guards {
    match noise {
        Some(n) => Guards {
            setup: setup.max(n.setup),
            hold: hold.max(n.hold),
        },
        None => Guards { setup, hold },
    }
}

// ============================================================================
// Floors
// ============================================================================

#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct EndFloor {
    pub setup_start: Option<f64>,
    pub setup_bar: Option<f64>,
    pub setup_spend: Option<f64>,
    pub hold_start: Option<f64>,
    pub hold_bar: Option<f64>,
    pub hold_spend: Option<f64>,
    // guards of this endpoint, ps
    pub setup_guard: f64,
    pub hold_guard: f64,
}

// Slew and capacitance are spent only up to this fraction below their bar
// ceiling, because the estimate of either is rougher than of delay.
pub const SPEND_MARGIN: f64 = 0.05;

// How far past its limit each figure of a pin may go: zero for a pin that
// passed at the start, the start's excess for one that did not. The start's
// own values are kept for the spending ceilings.
#[derive(Clone, Copy, Debug, Default, PartialEq)]
pub struct PinFloor {
    pub slew: Option<f64>,
    pub cap: Option<f64>,
    pub fanout: Option<f64>,
    pub start: [Option<f64>; 3],
}

fn check_index(check: Check) -> usize {
    match check {
        Check::Slew => 0,
        Check::Cap => 1,
        Check::Fanout => 2,
    }
}

impl PinFloor {
    pub fn allowed(&self, check: Check) -> f64 {
        match check {
            Check::Slew => self.slew,
            Check::Cap => self.cap,
            Check::Fanout => self.fanout,
        }
        .unwrap_or(0.0)
    }

    // The bar ceiling is the limit for a pin that passed at the start. A pin
    // already past its limit counts as no new violation, so it may drift by
    // the margin below as well, since rerouting its untouched wire alone
    // moves its slew. The spending ceiling keeps a margin below the limit
    // but never below the start's value. The margin is the larger of a
    // fraction of the limit and the measured reroute noise.
    pub fn bar_ceiling(&self, check: Check, limit: f64, noise: f64) -> f64 {
        let allowed = self.allowed(check);
        if allowed > 0.0 {
            limit + allowed + margin(check, limit, noise)
        } else {
            limit
        }
    }

    pub fn spend_ceiling(&self, check: Check, limit: f64, noise: f64) -> f64 {
        let start = self.start[check_index(check)].unwrap_or(f64::NEG_INFINITY);
        start.max(limit - margin(check, limit, noise))
    }
}

fn margin(check: Check, limit: f64, noise: f64) -> f64 {
    match check {
        Check::Fanout => 0.0,
        _ => (SPEND_MARGIN * limit).max(noise),
    }
}

#[derive(Clone, Debug)]
pub struct SceneFloors {
    pub scene: Scene,
    pub corner: usize,
    pub wns: f64,
    pub tns: f64,
    pub endpoints: HashMap<String, EndFloor>,
    pub pins: HashMap<String, PinFloor>,
}

#[derive(Clone, Debug)]
pub struct Floors {
    pub scenes: Vec<SceneFloors>,
    pub area: f64,
    pub guards: Guards,
    // measured slew and load noise, ps and fF
    pub noise_slew: f64,
    pub noise_cap: f64,
    // relative slew noise of a net that a buffer removal joins (section
    // 13.2), and the pins of the joined nets that the run has kept
    pub join_slew: f64,
    pub joined: HashSet<String>,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Level {
    Bar,
    Spend,
}

#[derive(Clone, Debug, PartialEq)]
pub struct Miss {
    pub scene: usize,
    pub pin: String,
    pub hold: bool,
    pub slack: f64,
    pub floor: f64,
}

#[derive(Clone, Debug, PartialEq)]
pub struct ElectricMiss {
    pub scene: usize,
    pub pin: String,
    pub check: Check,
    pub value: f64,
    pub limit: f64,
    pub allowed: f64,
}

pub fn corner_index(scene: &Scene) -> usize {
    if scene.corner == "fast" {
        FAST
    } else {
        SLOW
    }
}

fn excess(value: Option<f64>, limit: Option<f64>) -> Option<f64> {
    let limit = limit?;
    Some(value.map(|v| (v - limit).max(0.0)).unwrap_or(0.0))
}

impl Floors {
    pub fn new(start: &[(Scene, SceneTiming)], area: f64, guards: Guards) -> Floors {
        let mut scenes = Vec::new();
        for (scene, timing) in start {
            let (wns, tns) = wns_tns(timing);
            let mut endpoints = HashMap::new();
            for e in &timing.endpoints {
                let setup_bar = e.setup_slack.map(|s| s.min(wns.max(0.0)));
                let hold_bar = e.hold_slack.map(|s| s.min(0.0));
                endpoints.insert(
                    e.pin.clone(),
                    EndFloor {
                        setup_start: e.setup_slack,
                        setup_bar,
                        setup_spend: e
                            .setup_slack
                            .zip(setup_bar)
                            .map(|(s, b)| s.min(b + guards.setup)),
                        hold_start: e.hold_slack,
                        hold_bar,
                        hold_spend: e
                            .hold_slack
                            .zip(hold_bar)
                            .map(|(s, b)| s.min(b + guards.hold)),
                        setup_guard: guards.setup,
                        hold_guard: guards.hold,
                    },
                );
            }
            let mut pins = HashMap::new();
            for (name, t) in &timing.pins {
                let fanout = t.fanout.map(f64::from);
                let floor = PinFloor {
                    slew: excess(t.slew, t.max_slew),
                    cap: excess(t.cap, t.max_cap),
                    fanout: excess(fanout, t.max_fanout.map(f64::from)),
                    start: [t.slew, t.cap, fanout],
                };
                if floor != PinFloor::default() {
                    pins.insert(name.clone(), floor);
                }
            }
            scenes.push(SceneFloors {
                scene: scene.clone(),
                corner: corner_index(scene),
                wns,
                tns,
                endpoints,
                pins,
            });
        }
        Floors {
            scenes,
            area,
            guards,
            noise_slew: 0.0,
            noise_cap: 0.0,
            join_slew: 0.0,
            joined: HashSet::new(),
        }
    }

    // The spending ceiling of a pin's slew on a net that a buffer removal
    // joins: the router lays the joined net anew, and its slew may then rise
    // by the measured relative slew noise.
    pub fn joined_ceiling(&self, limit: f64) -> f64 {
        limit / (1.0 + self.join_slew.max(0.0))
    }

    // The spending ceiling of a pin, joined or not
    pub fn spend_ceiling_at(&self, floor: &PinFloor, check: Check, limit: f64, joined: bool) -> f64 {
        let ceiling = floor.spend_ceiling(check, limit, self.noise_for(check));
        if joined && check == Check::Slew {
            ceiling.min(self.joined_ceiling(limit))
        } else {
            ceiling
        }
    }

    pub fn endpoint_misses(&self, scene: usize, timing: &SceneTiming, level: Level) -> Vec<Miss> {
        let floors = &self.scenes[scene];
        let mut misses = Vec::new();
        for e in &timing.endpoints {
            let Some(f) = floors.endpoints.get(&e.pin) else {
                continue;
            };
            let (setup, hold) = match level {
                Level::Bar => (f.setup_bar, f.hold_bar),
                Level::Spend => (f.setup_spend, f.hold_spend),
            };
            // Slacks within a hundredth of a ps of the floor pass, which
            // absorbs the rounding of the dumps and of written parasitics.
            if let (Some(s), Some(floor)) = (e.setup_slack, setup) {
                if s < floor - TOLERANCE - ROUNDING {
                    misses.push(Miss {
                        scene,
                        pin: e.pin.clone(),
                        hold: false,
                        slack: s,
                        floor,
                    });
                }
            }
            if let (Some(s), Some(floor)) = (e.hold_slack, hold) {
                if s < floor - TOLERANCE - ROUNDING {
                    misses.push(Miss {
                        scene,
                        pin: e.pin.clone(),
                        hold: true,
                        slack: s,
                        floor,
                    });
                }
            }
        }
        misses
    }

    pub fn noise_for(&self, check: Check) -> f64 {
        match check {
            Check::Slew => self.noise_slew,
            Check::Cap => self.noise_cap,
            Check::Fanout => 0.0,
        }
    }

    // Raises each endpoint's guards to its own noise in a no-edit reroute,
    // and its spending floors with them.
    pub fn raise_guards(&mut self, noise: &EndpointNoise) {
        for floors in &mut self.scenes {
            let scene = floors.scene.name();
            for (pin, f) in floors.endpoints.iter_mut() {
                let (setup, hold) = noise.get(&scene, pin);
                f.setup_guard = f.setup_guard.max(setup);
                f.hold_guard = f.hold_guard.max(hold);
                f.setup_spend = f
                    .setup_start
                    .zip(f.setup_bar)
                    .map(|(s, b)| s.min(b + f.setup_guard));
                f.hold_spend = f
                    .hold_start
                    .zip(f.hold_bar)
                    .map(|(s, b)| s.min(b + f.hold_guard));
            }
        }
    }

    // Endpoints whose measured noise passed their guard, and the largest
    // excess, ps
    pub fn below_noise(&self, measured: &Noise) -> (usize, f64) {
        self.below_any_noise(&[measured])
    }

    // As below_noise, with each endpoint's largest move over several reroutes
    pub fn below_any_noise(&self, measured: &[&Noise]) -> (usize, f64) {
        let mut count = 0;
        let mut worst: f64 = 0.0;
        for floors in &self.scenes {
            let mut largest: HashMap<&str, (f64, f64)> = HashMap::new();
            for noise in measured {
                let Some(row) = noise.scene(&floors.scene.name()) else {
                    continue;
                };
                for (pin, &(setup, hold)) in &row.moves {
                    let entry = largest.entry(pin.as_str()).or_insert((0.0, 0.0));
                    entry.0 = entry.0.max(setup.abs());
                    entry.1 = entry.1.max(hold.abs());
                }
            }
            for (pin, (setup, hold)) in largest {
                let Some(f) = floors.endpoints.get(pin) else {
                    continue;
                };
                let excess = (setup - f.setup_guard).max(hold - f.hold_guard);
                if excess > TOLERANCE + ROUNDING {
                    count += 1;
                    worst = worst.max(excess);
                }
            }
        }
        (count, worst)
    }

    // Raises the electrical margins to what a no-edit reroute showed.
    pub fn take_noise(&mut self, noise: &Noise) {
        for s in &noise.scenes {
            self.noise_slew = self.noise_slew.max(s.slew_noise);
            self.noise_cap = self.noise_cap.max(s.cap_noise);
            self.join_slew = self.join_slew.max(s.slew_noise_rel);
        }
    }

    pub fn electric_misses(&self, scene: usize, timing: &SceneTiming) -> Vec<ElectricMiss> {
        self.electric_misses_at(scene, timing, Level::Bar)
    }

    pub fn electric_misses_at(
        &self,
        scene: usize,
        timing: &SceneTiming,
        level: Level,
    ) -> Vec<ElectricMiss> {
        self.electric_misses_joined(scene, timing, level, &HashSet::new())
    }

    // As electric_misses_at, with the pins of joined nets that are not yet
    // kept (a batch's own removals) given the joined spending ceiling too
    pub fn electric_misses_joined(
        &self,
        scene: usize,
        timing: &SceneTiming,
        level: Level,
        joining: &HashSet<String>,
    ) -> Vec<ElectricMiss> {
        let floors = &self.scenes[scene];
        let mut misses = Vec::new();
        for (name, t) in &timing.pins {
            let floor = floors.pins.get(name).copied().unwrap_or_default();
            let checks = [
                (Check::Slew, t.slew, t.max_slew),
                (Check::Cap, t.cap, t.max_cap),
                (
                    Check::Fanout,
                    t.fanout.map(f64::from),
                    t.max_fanout.map(f64::from),
                ),
            ];
            for (check, value, limit) in checks {
                let (Some(value), Some(limit)) = (value, limit) else {
                    continue;
                };
                let allowed = floor.allowed(check);
                let ceiling = match level {
                    Level::Bar => floor.bar_ceiling(check, limit, self.noise_for(check)),
                    Level::Spend => self.spend_ceiling_at(
                        &floor,
                        check,
                        limit,
                        self.joined.contains(name) || joining.contains(name),
                    ),
                };
                if value > ceiling + TOLERANCE + ROUNDING {
                    misses.push(ElectricMiss {
                        scene,
                        pin: name.clone(),
                        check,
                        value,
                        limit,
                        allowed,
                    });
                }
            }
        }
        misses.sort_by(|a, b| a.pin.cmp(&b.pin));
        misses
    }

    // Setup misses below the bar are forgiven when the scene's WNS and TNS
    // stay within the noise that a no-edit reroute showed, since the
    // requirement is stated on those figures.
    pub fn within_noise(&self, scene: usize, timing: &SceneTiming, noise: Option<&Noise>) -> bool {
        let Some(noise) = noise else { return false };
        let floors = &self.scenes[scene];
        let Some(row) = noise.scene(&floors.scene.name()) else {
            return false;
        };
        let (wns, tns) = wns_tns(timing);
        wns >= floors.wns - row.wns_move() - TOLERANCE
            && tns >= floors.tns - row.tns_move() - TOLERANCE
    }
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::model::{Endpoint, PinTiming};

    fn scene(mode: &str, corner: &str) -> Scene {
        Scene {
            mode: mode.into(),
            corner: corner.into(),
        }
    }

    fn timing(rows: &[(&str, f64, f64)]) -> SceneTiming {
        let mut t = SceneTiming::default();
        for (pin, setup, hold) in rows {
            t.endpoints.push(Endpoint {
                pin: pin.to_string(),
                setup_slack: Some(*setup),
                hold_slack: Some(*hold),
                clock: "clk".into(),
            });
        }
        t
    }

    #[test]
    fn bar_and_spending_floors() {
        let start = vec![(
            scene("func", "slow"),
            timing(&[("a/D", 20.0, 3.0), ("b/D", 40.0, -2.0), ("c/D", 26.0, 9.0)]),
        )];
        let floors = Floors::new(
            &start,
            100.0,
            Guards {
                setup: 10.0,
                hold: 5.0,
            },
        );
        let f = &floors.scenes[0];
        assert_eq!(f.wns, 20.0);
        let a = f.endpoints["a/D"];
        assert_eq!((a.setup_bar, a.setup_spend), (Some(20.0), Some(20.0)));
        let b = f.endpoints["b/D"];
        assert_eq!((b.setup_bar, b.setup_spend), (Some(20.0), Some(30.0)));
        assert_eq!((b.hold_bar, b.hold_spend), (Some(-2.0), Some(-2.0)));
        let c = f.endpoints["c/D"];
        assert_eq!(
            (c.setup_spend, c.hold_bar, c.hold_spend),
            (Some(26.0), Some(0.0), Some(5.0))
        );

        let after = timing(&[("a/D", 20.0, 3.0), ("b/D", 25.0, -2.0), ("c/D", 26.0, 4.0)]);
        let spend = floors.endpoint_misses(0, &after, Level::Spend);
        assert_eq!(spend.len(), 2);
        assert!(spend.iter().any(|m| m.pin == "b/D" && !m.hold));
        assert!(spend.iter().any(|m| m.pin == "c/D" && m.hold));
        assert!(floors.endpoint_misses(0, &after, Level::Bar).is_empty());
    }

    #[test]
    fn negative_wns_keeps_each_endpoint() {
        let start = vec![(
            scene("func", "slow"),
            timing(&[("a/D", -5.0, 1.0), ("b/D", 3.0, 1.0)]),
        )];
        let floors = Floors::new(
            &start,
            0.0,
            Guards {
                setup: 10.0,
                hold: 5.0,
            },
        );
        let b = floors.scenes[0].endpoints["b/D"];
        assert_eq!((b.setup_bar, b.setup_spend), (Some(0.0), Some(3.0)));
        assert_eq!(floors.scenes[0].tns, -5.0);
    }

    #[test]
    fn electric_floor_keeps_start_excess() {
        let mut t = SceneTiming::default();
        let pin = |slew: f64| PinTiming {
            slew: Some(slew),
            max_slew: Some(100.0),
            ..Default::default()
        };
        t.pins.insert("bad/Y".into(), pin(130.0));
        t.pins.insert("good/Y".into(), pin(90.0));
        let floors = Floors::new(
            &[(scene("func", "slow"), t.clone())],
            0.0,
            Guards {
                setup: 10.0,
                hold: 5.0,
            },
        );
        assert!(floors.electric_misses(0, &t).is_empty());
        t.pins.insert("bad/Y".into(), pin(129.0));
        t.pins.insert("good/Y".into(), pin(101.0));
        t.pins.insert("new/Y".into(), pin(100.5));
        let misses = floors.electric_misses(0, &t);
        let names: Vec<&str> = misses.iter().map(|m| m.pin.as_str()).collect();
        assert_eq!(names, vec!["good/Y", "new/Y"]);
    }

    #[test]
    fn noise_round_trip_and_guards() {
        let s = scene("test", "fast");
        let start = vec![(s.clone(), timing(&[("a/D", 10.0, 2.0), ("b/D", -1.0, 8.0)]))];
        let replay = vec![(s.clone(), timing(&[("a/D", 4.0, 2.5), ("b/D", -1.5, 1.0)]))];
        let mut noise = Noise::measure(&start, &replay, "changes.tsv", 12);
        assert_eq!((noise.setup, noise.hold), (6.0, 7.0));
        assert_eq!((noise.net_count, noise.nets.len()), (12, 0));
        noise.nets = vec!["_164_".into(), "dpath.a\\[3\\]".into()];
        let text = noise.to_json();
        let back = Noise::from_json(&text).unwrap();

        // each endpoint's moves travel in noise_endpoints.tsv, not the JSON
        let endpoints = EndpointNoise::parse(&noise.endpoints_tsv()).unwrap();
        assert_eq!(endpoints, noise.endpoint_noise());
        assert_eq!(endpoints.moves[&("test/fast".to_string(), "a/D".to_string())], (-6.0, 0.5));
        assert_eq!(endpoints.get("test/fast", "a/D"), (6.0, 0.5));
        assert_eq!(endpoints.get("test/fast", "b/D"), (0.5, 7.0));
        assert_eq!(endpoints.get("test/fast", "c/D"), (0.0, 0.0));
        for s in &mut noise.scenes {
            s.moves.clear();
        }
        assert_eq!(back, noise);
        assert_eq!(
            guards(10.0, 5.0, Some(&back)),
            Guards {
                setup: 10.0,
                hold: 7.0
            }
        );
        assert!(Noise::from_json("{\"format\":\"other\"}").is_err());
        assert!(Noise::from_json(&text.replace("\"nets\": [", "\"nets\": {}, \"x\": [")).is_err());
        assert!(Noise::from_json(&text.replace("\"nets\": [", "\"x\": [")).is_err());

        // the summary's own reader takes the same file
        let file =
            std::env::temp_dir().join(format!("reclaim-floors-noise-{}.json", std::process::id()));
        std::fs::write(&file, &text).unwrap();
        let theirs = crate::summary::read_noise(&file).unwrap();
        std::fs::remove_file(&file).ok();
        assert_eq!((theirs.setup, theirs.hold, theirs.nets), (6.0, 7.0, 12));
        assert_eq!(theirs.net_names, back.nets);
        assert_eq!(theirs.scenes["test/fast"], (6.0, 7.0));

        // a file with only the shared keys forgives nothing
        let bare = Noise::from_json(
            "{\"format\":\"reclaim-noise\",\"version\":1,\"setup\":1,\"hold\":1,\"nets\":[\"_164_\"],\
             \"scenes\":{\"test/fast\":{\"setup\":1,\"hold\":1}}}",
        )
        .unwrap();
        assert_eq!(
            (bare.nets.clone(), bare.net_count),
            (vec!["_164_".to_string()], 1)
        );
        let counted = Noise::from_json(
            "{\"format\":\"reclaim-noise\",\"version\":1,\"setup\":1,\"hold\":1,\"nets\":5,\
             \"scenes\":{}}",
        )
        .unwrap();
        assert_eq!((counted.nets.len(), counted.net_count), (0, 5));
        let floors = Floors::new(&start, 0.0, guards(10.0, 5.0, Some(&bare)));
        assert!(!floors.within_noise(0, &start[0].1, Some(&bare)));

        let floors = Floors::new(&start, 0.0, guards(10.0, 5.0, Some(&back)));
        assert!(floors.within_noise(0, &replay[0].1, Some(&back)));
        let worse = timing(&[("a/D", 4.0, 2.5), ("b/D", -3.0, 1.0)]);
        assert!(!floors.within_noise(0, &worse, Some(&back)));
    }
}
