// ----------------------------------------------------------------------------
// lib.rs : reclaim crate root
// ----------------------------------------------------------------------------

use std::fmt;

pub mod model;

// inputs and formats
pub mod changes;
pub mod declined;
pub mod design;
pub mod liberty;
pub mod settings;
pub mod spef;
pub mod summary;
pub mod timing;

// sessions and reports
pub mod flow_api;
pub mod pool;
pub mod report;

// recovery passes
pub mod backoff;
pub mod batch;
pub mod buffers;
pub mod estimate;
pub mod floors;
pub mod flow;
pub mod graph;
pub mod options;
pub mod protect;
pub mod tree;

// ============================================================================
// Exit codes
// ============================================================================

pub const EXIT_OK: i32 = 0;
pub const EXIT_BAR: i32 = 1;
pub const EXIT_INPUT: i32 = 2;
pub const EXIT_DERATE: i32 = 3;
pub const EXIT_SESSION: i32 = 4;
pub const EXIT_REPLAY: i32 = 5;

// Every fallible step returns a Failure whose code is the process exit code.
#[derive(Clone, Debug, PartialEq, Eq)]
pub struct Failure {
    pub code: i32,
    pub message: String,
}

impl Failure {
    pub fn new(code: i32, message: impl Into<String>) -> Failure {
        Failure {
            code,
            message: message.into(),
        }
    }

    pub fn input(message: impl Into<String>) -> Failure {
        Failure::new(EXIT_INPUT, message)
    }

    pub fn derate(message: impl Into<String>) -> Failure {
        Failure::new(EXIT_DERATE, message)
    }

    pub fn session(message: impl Into<String>) -> Failure {
        Failure::new(EXIT_SESSION, message)
    }

    pub fn replay(message: impl Into<String>) -> Failure {
        Failure::new(EXIT_REPLAY, message)
    }

    pub fn bar(message: impl Into<String>) -> Failure {
        Failure::new(EXIT_BAR, message)
    }
}

impl fmt::Display for Failure {
    fn fmt(&self, formatter: &mut fmt::Formatter) -> fmt::Result {
        formatter.write_str(&self.message)
    }
}

impl std::error::Error for Failure {}

pub type Result<T> = std::result::Result<T, Failure>;
