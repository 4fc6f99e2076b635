// ----------------------------------------------------------------------------
// model.rs : shared data model of library, design and timing
// ----------------------------------------------------------------------------

use std::collections::HashMap;

// ============================================================================
// Library
// ============================================================================

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, PartialOrd, Ord)]
pub enum Vt {
    Slvt,
    Lvt,
    Rvt,
}

impl Vt {
    // Leakage falls from SL to L to R, so a swap is allowed only upward.
    pub fn rank(self) -> u8 {
        match self {
            Vt::Slvt => 0,
            Vt::Lvt => 1,
            Vt::Rvt => 2,
        }
    }

    pub fn tag(self) -> &'static str {
        match self {
            Vt::Slvt => "SL",
            Vt::Lvt => "L",
            Vt::Rvt => "R",
        }
    }
}

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash)]
pub enum Corner {
    Slow,
    Fast,
    Typical,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum PinDir {
    Input,
    Output,
    Inout,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum CellKind {
    Buffer,
    Inverter,
    Register,
    Latch,
    ClockGate,
    Combinational,
    Tie,
    Physical,
    Macro,
}

// A constraint table keeps the related pin's slew on index1 and the
// constrained pin's slew on index2. An empty index means the table does not
// vary along that axis.
#[derive(Clone, Debug, Default)]
pub struct Table {
    pub index1: Vec<f64>, // input slew, ps
    pub index2: Vec<f64>, // load, fF
    pub values: Vec<f64>, // row-major, index1 by index2
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum ArcKind {
    Combinational,
    ClockToOutput,
    Setup,
    Hold,
    Other,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Sense {
    Positive,
    Negative,
    NonUnate,
}

// Setup and hold arcs keep rise_constraint and fall_constraint in the two
// delay tables and leave the slew tables empty.
#[derive(Clone, Debug)]
pub struct Arc {
    pub from: String,
    pub to: String,
    pub kind: ArcKind,
    pub sense: Sense,
    pub rise_delay: Table,
    pub fall_delay: Table,
    pub rise_slew: Table,
    pub fall_slew: Table,
}

#[derive(Clone, Debug)]
pub struct LibPin {
    pub name: String,
    pub dir: PinDir,
    pub cap: f64,              // fF
    pub max_cap: Option<f64>,  // fF
    pub max_slew: Option<f64>, // ps
    pub function: Option<String>,
    pub is_clock: bool,
}

// One master as seen at one corner; the typical view gives leakage.
#[derive(Clone, Debug)]
pub struct MasterView {
    pub pins: Vec<LibPin>,
    pub arcs: Vec<Arc>,
    pub leakage: f64, // nW
}

#[derive(Clone, Debug)]
pub struct Master {
    pub name: String,
    pub kind: CellKind,
    pub vt: Option<Vt>,
    pub family: String, // function class with the drive stripped, e.g. "BUF" from BUFx4f
    pub drive: f64,     // drive strength figure from the name (x4f -> 4, xp5 -> 0.5)
    pub area: f64,      // um2
    pub views: HashMap<Corner, MasterView>,
    pub dont_use: bool,
}

#[derive(Clone, Debug, Default)]
pub struct Library {
    pub masters: Vec<Master>,
    pub by_name: HashMap<String, usize>,
    // masters with the same footprint and function, one per Vt
    pub vt_siblings: HashMap<usize, Vec<usize>>,
    // masters with the same function and Vt, any drive
    pub size_siblings: HashMap<usize, Vec<usize>>,
}

// ============================================================================
// Design
// ============================================================================

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum InstClass {
    Core,
    Block,
    Tap,
    Fill,
    Tie,
    Pad,
    Endcap,
    Other,
}

#[derive(Clone, Debug)]
pub struct Instance {
    pub name: String,
    pub master: String,
    pub x: i64,
    pub y: i64,
    pub orient: String,
    pub status: String,
    pub dont_touch: bool,
    pub class: InstClass,
    pub width: i64,
    pub height: i64,
}

#[derive(Clone, Debug)]
pub struct PinRef {
    pub inst: Option<usize>, // None for a top-level port
    pub pin: String,
    pub dir: PinDir,
    pub clock: bool,
}

#[derive(Clone, Debug)]
pub struct Net {
    pub name: String,
    pub sigtype: String,
    pub dont_touch: bool,
    pub special: bool,
    pub wire_dbu: i64,
    pub vias: i64,
    pub has_port: bool,
    pub pins: Vec<usize>, // indices into Design::pins
}

#[derive(Clone, Debug, Default)]
pub struct Design {
    pub top: String,
    pub dbu: i64,
    pub die: [i64; 4],
    pub core: [i64; 4],
    pub site_width: i64,
    pub row_height: i64,
    pub instances: Vec<Instance>,
    pub nets: Vec<Net>,
    pub pins: Vec<PinRef>,
    pub pin_net: Vec<usize>, // net of each pin
    pub inst_by_name: HashMap<String, usize>,
    pub net_by_name: HashMap<String, usize>,
    // pins of each instance, by instance index
    pub inst_pins: Vec<Vec<usize>>,
    // INST/PIN, or the port name, to the pin index
    pub pin_by_name: HashMap<String, usize>,
}

// ============================================================================
// Timing view
// ============================================================================

#[derive(Clone, Debug, Default)]
pub struct PinTiming {
    pub setup_slack: Option<f64>,
    pub hold_slack: Option<f64>,
    pub arrival_max: Option<f64>,
    pub arrival_min: Option<f64>,
    pub slew: Option<f64>,
    pub cap: Option<f64>,
    pub max_slew: Option<f64>,
    pub max_cap: Option<f64>,
    pub fanout: Option<u32>,
    pub max_fanout: Option<u32>,
}

#[derive(Clone, Debug)]
pub struct Endpoint {
    pub pin: String,
    pub setup_slack: Option<f64>,
    pub hold_slack: Option<f64>,
    pub clock: String,
}

#[derive(Clone, Debug, PartialEq, Eq, Hash, PartialOrd, Ord)]
pub struct Scene {
    pub mode: String,
    pub corner: String, // "slow" or "fast"
}

impl Scene {
    pub fn name(&self) -> String {
        format!("{}/{}", self.mode, self.corner)
    }
}

#[derive(Clone, Debug, Default)]
pub struct SceneTiming {
    pub pins: HashMap<String, PinTiming>, // keyed INST/PIN or port name
    pub endpoints: Vec<Endpoint>,
}

// ============================================================================
// Edits
// ============================================================================

#[derive(Clone, Debug, PartialEq)]
pub enum Edit {
    Swap {
        inst: String,
        old: String,
        new: String,
    },
    Resize {
        inst: String,
        old: String,
        new: String,
        x: i64,
        y: i64,
        orient: String,
    },
    RemoveBuffer {
        inst: String,
        master: String,
        kept_net: String,
        removed_net: String,
    },
    InsertBuffer {
        inst: String,
        master: String,
        x: i64,
        y: i64,
        orient: String,
        driving_net: String,
        new_net: String,
        loads: Vec<String>,
    },
    Reroute {
        net: String,
    },
}

#[derive(Clone, Debug, PartialEq)]
pub struct EditLine {
    pub group: u32,
    pub edit: Edit,
}
