// ----------------------------------------------------------------------------
// protect.rs : protected objects and instance roles
// ----------------------------------------------------------------------------

use std::collections::BTreeMap;

use crate::graph::{is_live, signal_pins, Graph};
use crate::liberty::glob_match;
use crate::model::{CellKind, Corner, Design, InstClass, Library, PinDir, Scene, SceneTiming};

// One row of the declined list.
#[derive(Clone, Debug, PartialEq)]
pub struct Decline {
    pub object: String,
    pub option: String,
    pub reason: &'static str,
    pub scene: String,
    pub detail: String,
}

impl Decline {
    pub fn new(object: &str, option: &str, reason: &'static str) -> Decline {
        Decline {
            object: object.to_string(),
            option: option.to_string(),
            reason,
            scene: "-".into(),
            detail: String::new(),
        }
    }

    pub fn at(mut self, scene: &str, detail: String) -> Decline {
        self.scene = scene.to_string();
        self.detail = detail;
        self
    }
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Guard {
    Free,
    SwapOnly,
    Frozen,
}

#[derive(Clone, Debug, Default)]
pub struct Protection {
    pub guard: Vec<Guard>,
    pub inst_reason: Vec<Option<&'static str>>,
    pub net_reason: Vec<Option<&'static str>>,
    pub clock_inst: Vec<bool>,
}

#[derive(Clone, Debug, Default)]
pub struct Patterns {
    pub instances: Vec<String>,
    pub nets: Vec<String>,
    pub dont_use: Vec<String>,
}

impl Patterns {
    pub fn dont_use(&self, master: &str) -> bool {
        self.dont_use.iter().any(|p| glob_match(p, master))
    }
}

fn kind_of(design: &Design, lib: &Library, inst: usize) -> Option<CellKind> {
    lib.by_name
        .get(&design.instances[inst].master)
        .map(|&m| lib.masters[m].kind)
}

fn is_liberty_clock(lib: &Library, master: &str, pin: &str) -> bool {
    let Some(&m) = lib.by_name.get(master) else {
        return false;
    };
    lib.masters[m]
        .views
        .values()
        .any(|v| v.pins.iter().any(|p| p.name == pin && p.is_clock))
}

impl Protection {
    pub fn find(design: &Design, lib: &Library, patterns: &Patterns) -> Protection {
        let n_inst = design.instances.len();
        let mut p = Protection {
            guard: vec![Guard::Free; n_inst],
            inst_reason: vec![None; n_inst],
            net_reason: vec![None; design.nets.len()],
            clock_inst: vec![false; n_inst],
        };

        // clock network cells
        for (i, inst) in design.instances.iter().enumerate() {
            if !is_live(design, i) {
                continue;
            }
            let kind = kind_of(design, lib, i);
            let sequential = matches!(
                kind,
                Some(CellKind::Register | CellKind::Latch | CellKind::Macro)
            ) || inst.class == InstClass::Block;
            p.clock_inst[i] = kind == Some(CellKind::ClockGate)
                || signal_pins(design, i).any(|pin| {
                    let r = &design.pins[pin];
                    r.clock
                        && (r.dir != PinDir::Input
                            || !sequential
                            || !is_liberty_clock(lib, &inst.master, &r.pin))
                });
        }

        // nets
        for (n, net) in design.nets.iter().enumerate() {
            if net.sigtype == crate::design::REMOVED {
                continue;
            }
            let dont_touch =
                net.dont_touch || patterns.nets.iter().any(|pat| glob_match(pat, &net.name));
            let clock =
                net.sigtype == "CLOCK" || net.pins.iter().any(|&pin| design.pins[pin].clock);
            let macro_pin = net.pins.iter().any(|&pin| {
                design.pins[pin].inst.is_some_and(|i| {
                    design.instances[i].class == InstClass::Block
                        || kind_of(design, lib, i) == Some(CellKind::Macro)
                })
            });
            p.net_reason[n] = if dont_touch {
                Some("dont_touch")
            } else if clock {
                Some("clock")
            } else if macro_pin {
                Some("macro_net")
            } else {
                None
            };
        }

        // instances
        for (i, inst) in design.instances.iter().enumerate() {
            if !is_live(design, i) {
                p.guard[i] = Guard::Frozen;
                continue;
            }
            let kind = kind_of(design, lib, i);
            let pinned = |want: &dyn Fn(&str) -> bool| {
                signal_pins(design, i)
                    .any(|pin| p.net_reason[design.pin_net[pin]].is_some_and(want))
            };
            let port_buffer = kind == Some(CellKind::Buffer)
                && signal_pins(design, i).any(|pin| design.nets[design.pin_net[pin]].has_port);
            let frozen = if inst.dont_touch
                || patterns
                    .instances
                    .iter()
                    .any(|pat| glob_match(pat, &inst.name))
            {
                Some("dont_touch")
            } else if inst.class == InstClass::Block || kind == Some(CellKind::Macro) {
                Some("macro")
            } else if matches!(
                inst.class,
                InstClass::Tap
                    | InstClass::Fill
                    | InstClass::Tie
                    | InstClass::Endcap
                    | InstClass::Pad
            ) || matches!(kind, Some(CellKind::Tie | CellKind::Physical))
                || inst.status == "FIXED"
            {
                Some("physical")
            } else if p.clock_inst[i] {
                Some("clock")
            } else if port_buffer {
                Some("port_buffer")
            } else {
                None
            };
            if frozen.is_some() {
                p.guard[i] = Guard::Frozen;
                p.inst_reason[i] = frozen;
                continue;
            }

            // a swap keeps the footprint, so it moves no wire of a held net
            let held = if matches!(kind, Some(CellKind::Register | CellKind::Latch)) {
                Some("register")
            } else if pinned(&|r| r == "macro_net") {
                Some("macro_net")
            } else if pinned(&|r| r == "dont_touch") {
                Some("dont_touch")
            } else if pinned(&|r| r == "clock") {
                Some("clock")
            } else {
                None
            };
            if held.is_some() {
                p.guard[i] = Guard::SwapOnly;
                p.inst_reason[i] = held;
            }
        }
        p
    }

    pub fn declines(&self, design: &Design) -> Vec<Decline> {
        let mut rows = Vec::new();
        for (i, inst) in design.instances.iter().enumerate() {
            if self.guard[i] == Guard::Frozen && self.inst_reason[i].is_some() {
                rows.push(Decline::new(
                    &inst.name,
                    "-",
                    self.inst_reason[i].unwrap_or("dont_touch"),
                ));
            }
        }
        for (n, net) in design.nets.iter().enumerate() {
            if let Some(reason) = self.net_reason[n] {
                if !crate::graph::is_power_net(&net.sigtype) {
                    rows.push(Decline::new(&net.name, "-", reason));
                }
            }
        }
        rows
    }

    pub fn free(&self, inst: usize) -> bool {
        self.guard[inst] == Guard::Free
    }

    // structural edits may touch the net
    pub fn net_free(&self, net: usize) -> bool {
        self.net_reason[net].is_none()
    }
}

// ============================================================================
// Roles
// ============================================================================

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, PartialOrd, Ord)]
pub enum Role {
    Clock,
    Register,
    PortBuffer,
    Hold,
    Repeater,
    Logic,
    Physical,
    Macro,
}

impl Role {
    // the groups of the start record's leakage split
    pub fn category(self) -> &'static str {
        match self {
            Role::Clock => "clock",
            Role::Register => "register",
            Role::PortBuffer => "port_buffer",
            Role::Hold => "hold",
            Role::Macro => "macro",
            Role::Repeater | Role::Logic | Role::Physical => "rest",
        }
    }
}

pub struct RoleLimits {
    pub hold_guard: f64,
    pub long_wire_um: f64,
    pub fanout: usize,
}

impl Default for RoleLimits {
    fn default() -> RoleLimits {
        RoleLimits {
            hold_guard: 5.0,
            long_wire_um: 15.0,
            fanout: 6,
        }
    }
}

// A buffer is a hold cell when some scene's hold slack at its output would
// not survive the loss of its own delay while setup has room for that delay
// everywhere; a repeater drives a long wire, a wide fanout or another buffer.
pub fn roles(
    design: &Design,
    lib: &Library,
    graph: &Graph,
    protection: &Protection,
    timings: &[(&Scene, &SceneTiming)],
    limits: &RoleLimits,
) -> Vec<Role> {
    let mut roles = Vec::with_capacity(design.instances.len());
    let dbu = design.dbu.max(1) as f64;
    for (i, inst) in design.instances.iter().enumerate() {
        let kind = kind_of(design, lib, i);
        let role = if !is_live(design, i) {
            Role::Logic
        } else if inst.class == InstClass::Block || kind == Some(CellKind::Macro) {
            Role::Macro
        } else if protection.inst_reason[i] == Some("physical") {
            Role::Physical
        } else if protection.clock_inst[i] {
            Role::Clock
        } else if matches!(kind, Some(CellKind::Register | CellKind::Latch)) {
            Role::Register
        } else if protection.inst_reason[i] == Some("port_buffer") {
            Role::PortBuffer
        } else if kind == Some(CellKind::Buffer) {
            buffer_role(design, lib, graph, i, timings, limits, dbu)
        } else {
            Role::Logic
        };
        roles.push(role);
    }
    roles
}

fn buffer_role(
    design: &Design,
    lib: &Library,
    graph: &Graph,
    inst: usize,
    timings: &[(&Scene, &SceneTiming)],
    limits: &RoleLimits,
    dbu: f64,
) -> Role {
    let input = signal_pins(design, inst).find(|&p| design.pins[p].dir == PinDir::Input);
    let output = signal_pins(design, inst).find(|&p| design.pins[p].dir == PinDir::Output);
    let (Some(input), Some(output)) = (input, output) else {
        return Role::Logic;
    };
    let (a, y) = (&graph.names[input], &graph.names[output]);

    let mut setup_room = true;
    let mut hold_need = false;
    let mut timed = false;
    for (_, timing) in timings {
        let (Some(ta), Some(ty)) = (timing.pins.get(a), timing.pins.get(y)) else {
            continue;
        };
        if let (Some(max_a), Some(max_y), Some(setup)) =
            (ta.arrival_max, ty.arrival_max, ty.setup_slack)
        {
            timed = true;
            if setup <= max_y - max_a {
                setup_room = false;
            }
        }
        if let (Some(min_a), Some(min_y), Some(hold)) =
            (ta.arrival_min, ty.arrival_min, ty.hold_slack)
        {
            timed = true;
            if hold < (min_y - min_a) + limits.hold_guard {
                hold_need = true;
            }
        }
    }
    if timed && setup_room && hold_need {
        return Role::Hold;
    }

    let in_net = design.pin_net[input];
    let out_net = design.pin_net[output];
    let long = |n: usize| design.nets[n].wire_dbu as f64 / dbu >= limits.long_wire_um;
    let buffer_at = |p: usize| {
        design.pins[p]
            .inst
            .is_some_and(|i| i != inst && kind_of(design, lib, i) == Some(CellKind::Buffer))
    };
    let drives_buffer = graph.sinks[out_net].iter().any(|&p| buffer_at(p));
    let driven_by_buffer = graph.driver[in_net].is_some_and(buffer_at);
    if long(in_net)
        || long(out_net)
        || graph.sinks[out_net].len() >= limits.fanout
        || drives_buffer
        || driven_by_buffer
    {
        Role::Repeater
    } else {
        Role::Logic
    }
}

// Standard-cell leakage at the typical corner by role group and Vt, in nW;
// macros are kept apart under their own group.
pub fn leakage_split(
    design: &Design,
    lib: &Library,
    roles: &[Role],
) -> BTreeMap<(&'static str, &'static str), f64> {
    let mut split = BTreeMap::new();
    for (i, inst) in design.instances.iter().enumerate() {
        if !is_live(design, i) {
            continue;
        }
        let Some(&m) = lib.by_name.get(&inst.master) else {
            continue;
        };
        let master = &lib.masters[m];
        let leakage = master
            .views
            .get(&Corner::Typical)
            .map(|v| v.leakage)
            .unwrap_or(0.0);
        let vt = master.vt.map(|v| v.tag()).unwrap_or("-");
        *split.entry((roles[i].category(), vt)).or_insert(0.0) += leakage;
    }
    split
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;
    use crate::estimate::testlib::{self, Builder};
    use crate::model::{PinTiming, Scene};

    fn scene(mode: &str, corner: &str) -> Scene {
        Scene {
            mode: mode.into(),
            corner: corner.into(),
        }
    }

    #[test]
    fn roles_and_reasons() {
        let lib = testlib::library();
        let mut b = Builder::new();
        b.inst("ck", "BUFx4_SL", 0)
            .inst("r0", "DFFx1_SL", 0)
            .inst("r1", "DFFx1_SL", 0)
            .inst("pin_buf", "BUFx2_SL", 0)
            .inst("logic", "INVx2_SL", 0)
            .inst("keep", "INVx2_SL", 0)
            .inst("tap", "INVx2_R", 0);
        b.net("clk", &[">clk", "ck/A"])
            .net("clk_buf", &["ck/Y", "r0/CLK", "r1/CLK"])
            .net("in", &[">in", "pin_buf/A"])
            .net("a", &["pin_buf/Y", "logic/A"])
            .net("b", &["logic/Y", "keep/A"])
            .net("c", &["keep/Y", "r1/D"])
            .net("q", &["r0/QN", "tap/A"]);
        let mut design = b.build();
        for &p in &design.nets[design.net_by_name["clk"]].pins.clone() {
            design.pins[p].clock = true;
        }
        for &p in &design.nets[design.net_by_name["clk_buf"]].pins.clone() {
            design.pins[p].clock = true;
        }
        let tap = design.inst_by_name["tap"];
        design.instances[tap].class = InstClass::Tap;

        let patterns = Patterns {
            instances: vec!["ke*".into()],
            ..Default::default()
        };
        let p = Protection::find(&design, &lib, &patterns);
        let reason = |n: &str| p.inst_reason[design.inst_by_name[n]];
        let guard = |n: &str| p.guard[design.inst_by_name[n]];
        assert_eq!(reason("ck"), Some("clock"));
        assert_eq!(guard("r0"), Guard::SwapOnly);
        assert_eq!(reason("r0"), Some("register"));
        assert_eq!(reason("pin_buf"), Some("port_buffer"));
        assert_eq!(reason("keep"), Some("dont_touch"));
        assert_eq!(reason("tap"), Some("physical"));
        assert_eq!(guard("logic"), Guard::Free);
        assert_eq!(p.net_reason[design.net_by_name["clk_buf"]], Some("clock"));

        let rows = p.declines(&design);
        assert_eq!(rows.iter().filter(|r| r.object == "pin_buf").count(), 1);
        assert!(rows
            .iter()
            .any(|r| r.object == "clk_buf" && r.reason == "clock"));
        assert!(!rows.iter().any(|r| r.object == "r0"));
    }

    #[test]
    fn macro_net_driver_may_swap() {
        let lib = testlib::library();
        let mut b = Builder::new();
        b.inst("drv", "BUFx4_SL", 0)
            .inst("ram", "INVx2_SL", 0)
            .inst("r0", "DFFx1_SL", 0);
        b.net("x", &["r0/QN", "drv/A"])
            .net("m", &["drv/Y", "ram/A"]);
        let mut design = b.build();
        let ram = design.inst_by_name["ram"];
        design.instances[ram].class = InstClass::Block;
        let p = Protection::find(&design, &lib, &Patterns::default());
        assert_eq!(p.net_reason[design.net_by_name["m"]], Some("macro_net"));
        assert_eq!(p.guard[design.inst_by_name["drv"]], Guard::SwapOnly);
        assert_eq!(p.inst_reason[ram], Some("macro"));
    }

    #[test]
    fn hold_cell_by_timing() {
        let lib = testlib::library();
        let design = testlib::chain(&["HBx1p_SL", "BUFx2_SL", "BUFx2_SL"]);
        let graph = Graph::build(&design, &lib);
        let p = Protection::find(&design, &lib, &Patterns::default());

        // u0 carries 40 ps of delay in front of 12 ps of hold slack at the
        // fast corner, and setup has 200 ps to spare
        let mut timing = testlib::flat_timing(&design, 20.0, 2.0, 200.0, 50.0);
        let set = |t: &mut SceneTiming, pin: &str, min: f64, hold: f64| {
            let e: &mut PinTiming = t.pins.get_mut(pin).unwrap();
            e.arrival_min = Some(min);
            e.arrival_max = Some(min * 2.0);
            e.hold_slack = Some(hold);
        };
        set(&mut timing, "u0/A", 10.0, 52.0);
        set(&mut timing, "u0/Y", 50.0, 12.0);
        let fast = scene("test", "fast");
        let roles = roles(
            &design,
            &lib,
            &graph,
            &p,
            &[(&fast, &timing)],
            &RoleLimits::default(),
        );
        assert_eq!(roles[design.inst_by_name["u0"]], Role::Hold);
        assert_eq!(roles[design.inst_by_name["u1"]], Role::Repeater);
        assert_eq!(roles[design.inst_by_name["r0"]], Role::Register);

        let split = leakage_split(&design, &lib, &roles);
        assert!((split[&("hold", "SL")] - 5.0).abs() < 1e-9);
        assert!((split[&("register", "SL")] - 80.0).abs() < 1e-9);
    }
}
