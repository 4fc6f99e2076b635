// ----------------------------------------------------------------------------
// main.rs : reclaim command line
// ----------------------------------------------------------------------------

use std::path::{Path, PathBuf};

use reclaim::flow_api::{open_start, Outcome};
use reclaim::{
    changes, report, settings, Failure, Result, EXIT_DERATE, EXIT_INPUT, EXIT_OK, EXIT_REPLAY,
};

const USAGE: &str = "\
usage:
  reclaim check SETTINGS
  reclaim run SETTINGS
  reclaim replay [--no-edits] SETTINGS CHANGES OUT
  reclaim noise SETTINGS OUT
  reclaim report FOLDER";

fn usage(message: &str) -> Failure {
    Failure::input(format!("{}\n{}", message, USAGE))
}

fn temporary_folder(command: &str) -> Result<PathBuf> {
    let folder = std::env::temp_dir().join(format!("reclaim-{}-{}", command, std::process::id()));
    if folder.exists() {
        std::fs::remove_dir_all(&folder)
            .map_err(|error| Failure::input(format!("{}: {}", folder.display(), error)))?;
    }
    Ok(folder)
}

fn check(file: &Path) -> Result<()> {
    let settings = settings::read(file)?;
    let folder = temporary_folder("check")?;
    eprintln!(
        "reclaim: worker logs go to {}",
        folder.join("logs").display()
    );
    let (start, pool) = open_start(&settings, &folder).map_err(|failure| Failure {
        message: format!(
            "{}\nworker logs are kept in {}",
            failure.message,
            folder.join("logs").display()
        ),
        ..failure
    })?;
    pool.quit()?;
    print!("{}", report::start_text(&start));
    println!("check passed in {:.1} s", start.seconds);

    // The logs are kept only when the check fails.
    let _ = std::fs::remove_dir_all(&folder);
    Ok(())
}

// ============================================================================
// Refused commands
// ============================================================================

#[derive(Clone, Copy, Debug, PartialEq)]
enum Before {
    Absent,
    Empty,
    Full,
}

fn state_of(output: &Path) -> Before {
    match std::fs::read_dir(output) {
        Err(_) => Before::Absent,
        Ok(mut entries) => match entries.next() {
            None => Before::Empty,
            Some(_) => Before::Full,
        },
    }
}

fn copy_tree(from: &Path, to: &Path) -> std::io::Result<()> {
    if from.is_dir() {
        std::fs::create_dir_all(to)?;
        for entry in std::fs::read_dir(from)? {
            let entry = entry?;
            copy_tree(&entry.path(), &to.join(entry.file_name()))?;
        }
        Ok(())
    } else {
        std::fs::copy(from, to).map(|_| ())
    }
}

// A rename, or a copy where the two lie on different file systems.
fn move_tree(from: &Path, to: &Path) -> std::io::Result<()> {
    if std::fs::rename(from, to).is_ok() {
        return Ok(());
    }
    copy_tree(from, to)?;
    if from.is_dir() {
        std::fs::remove_dir_all(from)
    } else {
        std::fs::remove_file(from)
    }
}

// A refused command leaves no output folder, or leaves it empty where it was
// given empty. Whatever the command had written there by then, worker and
// OpenROAD logs mostly, is moved to a temporary folder that the message
// names. A folder that held files before is never touched.
fn clear_refused(
    command: &str,
    output: &Path,
    before: Before,
    refusals: &[i32],
    result: Result<i32>,
) -> Result<i32> {
    let failure = match result {
        Err(failure) if refusals.contains(&failure.code) => failure,
        other => return other,
    };
    match (before, state_of(output)) {
        (Before::Full, _) | (_, Before::Absent) | (Before::Empty, Before::Empty) => {
            return Err(failure)
        }
        (Before::Absent, Before::Empty) => {
            let _ = std::fs::remove_dir(output);
            return Err(failure);
        }
        _ => {}
    }
    let moved = temporary_folder(command).and_then(|keep| {
        let io = |error: std::io::Error| Failure::input(format!("{}: {}", output.display(), error));
        match before {
            Before::Absent => move_tree(output, &keep).map_err(io)?,
            _ => {
                std::fs::create_dir_all(&keep).map_err(io)?;
                for entry in std::fs::read_dir(output).map_err(io)? {
                    let entry = entry.map_err(io)?;
                    move_tree(&entry.path(), &keep.join(entry.file_name())).map_err(io)?;
                }
            }
        }
        Ok(keep)
    });
    let note = match moved {
        Ok(keep) => format!(
            "logs of the refused {} are kept in {}",
            command,
            keep.display()
        ),
        Err(error) => format!("the partial output could not be cleared: {}", error.message),
    };
    Err(Failure {
        message: format!("{}\n{}", failure.message, note),
        ..failure
    })
}

fn execute(args: &[String]) -> Result<i32> {
    let Some(command) = args.first() else {
        return Err(usage("no command given"));
    };
    let rest = &args[1..];
    match command.as_str() {
        "check" => match rest {
            [file] => check(Path::new(file)).map(|_| EXIT_OK),
            _ => Err(usage("check takes one settings file")),
        },
        "run" => match rest {
            [file] => {
                let settings = settings::read(Path::new(file))?;
                let before = state_of(&settings.output);
                let result = reclaim::flow::run(&settings).map(Outcome::exit_code);
                clear_refused(
                    "run",
                    &settings.output,
                    before,
                    &[EXIT_INPUT, EXIT_DERATE],
                    result,
                )
            }
            _ => Err(usage("run takes one settings file")),
        },
        "replay" => {
            let no_edits = rest.first().map(String::as_str) == Some("--no-edits");
            let operands = if no_edits { &rest[1..] } else { rest };
            match operands {
                [file, list, output] => {
                    let settings = settings::read(Path::new(file))?;
                    let list = PathBuf::from(list);
                    if !list.is_file() {
                        return Err(Failure::input(format!(
                            "change list {} does not exist",
                            list.display()
                        )));
                    }

                    // the list must read before any output is made
                    changes::read(&list)?;
                    let output = Path::new(output);
                    let before = state_of(output);
                    let result = reclaim::flow::replay(&settings, &list, output, no_edits)
                        .map(Outcome::exit_code);
                    clear_refused(
                        "replay",
                        output,
                        before,
                        &[EXIT_INPUT, EXIT_DERATE, EXIT_REPLAY],
                        result,
                    )
                }
                _ => Err(usage(
                    "replay takes a settings file, a change list and an output folder",
                )),
            }
        }
        "noise" => match rest {
            [file, output] => {
                let settings = settings::read_for_noise(Path::new(file))?;
                let output = Path::new(output);
                let before = state_of(output);
                let result = reclaim::flow::start_noise(&settings, output).map(Outcome::exit_code);
                clear_refused("noise", output, before, &[EXIT_INPUT, EXIT_DERATE], result)
            }
            _ => Err(usage("noise takes a settings file and an output folder")),
        },
        "report" => match rest {
            [folder] => {
                print!("{}", report::folder_text(Path::new(folder))?);
                Ok(EXIT_OK)
            }
            _ => Err(usage("report takes one run folder")),
        },
        "help" | "-h" | "--help" => {
            println!("{}", USAGE);
            Ok(EXIT_OK)
        }
        other => Err(usage(&format!("'{}' is not a command", other))),
    }
}

fn main() {
    let args: Vec<String> = std::env::args().skip(1).collect();
    let code = match execute(&args) {
        Ok(code) => code,
        Err(failure) => {
            eprintln!("reclaim: {}", failure.message);
            if failure.code == EXIT_OK {
                EXIT_INPUT
            } else {
                failure.code
            }
        }
    };
    std::process::exit(code);
}

// ============================================================================
// Tests
// ============================================================================

#[cfg(test)]
mod tests {
    use super::*;

    fn cases() -> PathBuf {
        Path::new(env!("CARGO_MANIFEST_DIR"))
            .join("../tests/cases")
            .canonicalize()
            .unwrap()
    }

    fn settings_text(netlist: &Path) -> String {
        let cases = cases();
        let tiny = cases.join("liberty/tiny.lib");
        format!(
            r#"
[design]
odb = "start.odb"
netlist = "{netlist}"

[corner.slow]
liberty = ["{tiny}"]
spef = "slow.spef"

[corner.fast]
liberty = ["{tiny}"]
spef = "fast.spef"

[corner.typical]
liberty = ["{tiny}"]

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
openroad = "{openroad}"
timeout = 30
"#,
            netlist = netlist.display(),
            tiny = tiny.display(),
            openroad = cases.join("pool/openroad").display()
        )
    }

    fn code(args: &[&str]) -> (i32, String) {
        let args: Vec<String> = args.iter().map(|arg| arg.to_string()).collect();
        match execute(&args) {
            Ok(code) => (code, String::new()),
            Err(failure) => (failure.code, failure.message),
        }
    }

    #[test]
    fn refused_commands_leave_no_output() {
        let root = std::env::temp_dir().join(format!("reclaim-refused-{}", std::process::id()));
        let _ = std::fs::remove_dir_all(&root);
        let output = root.join("out");
        let refusal = || Err(Failure::derate("derates below the settings"));

        // made by the command: moved away whole, and the message names where
        std::fs::create_dir_all(output.join("logs")).unwrap();
        std::fs::write(output.join("logs/worker_func_slow.log"), "loaded\n").unwrap();
        let failure = clear_refused("run", &output, Before::Absent, &[3], refusal()).unwrap_err();
        assert_eq!(failure.code, 3);
        assert!(!output.exists());
        let keep = failure
            .message
            .lines()
            .last()
            .unwrap()
            .rsplit(' ')
            .next()
            .unwrap();
        let moved = Path::new(keep).join("logs/worker_func_slow.log");
        assert_eq!(std::fs::read_to_string(&moved).unwrap(), "loaded\n");

        // given empty: left empty
        std::fs::create_dir_all(output.join("logs")).unwrap();
        let failure = clear_refused("run", &output, Before::Empty, &[3], refusal()).unwrap_err();
        assert!(failure.message.contains("kept in"), "{}", failure.message);
        assert_eq!(state_of(&output), Before::Empty);

        // given full, or another failure: untouched
        std::fs::write(output.join("keep.txt"), "earlier\n").unwrap();
        let failure = clear_refused("run", &output, Before::Full, &[3], refusal()).unwrap_err();
        assert_eq!(failure.message, "derates below the settings");
        assert!(output.join("keep.txt").is_file());
        let failure = clear_refused("run", &output, Before::Empty, &[2], refusal()).unwrap_err();
        assert_eq!(failure.message, "derates below the settings");
        assert!(output.join("keep.txt").is_file());
        let _ = std::fs::remove_dir_all(&root);
        let _ = std::fs::remove_dir_all(keep);
    }

    // One test, because the fake worker is chosen through the environment.
    #[test]
    fn commands_and_exit_codes() {
        let folder = std::env::temp_dir().join(format!("reclaim-cli-{}", std::process::id()));
        let _ = std::fs::remove_dir_all(&folder);
        std::fs::create_dir_all(&folder).unwrap();
        for name in ["start.odb", "func.sdc", "test.sdc", "rcx.rules"] {
            std::fs::write(folder.join(name), "").unwrap();
        }
        let spef = |nets: &[&str]| {
            let mut text = "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chain\"\n\
                            *T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n"
                .to_string();
            for net in nets {
                text.push_str(&format!("*D_NET {} 0.1\n*END\n", net));
            }
            text
        };
        let nets = ["din", "dout", "n1", "n2"];
        std::fs::write(folder.join("slow.spef"), spef(&nets)).unwrap();
        std::fs::write(folder.join("fast.spef"), spef(&nets)).unwrap();
        std::env::set_var("RECLAIM_SCRIPTS", cases().join("pool"));
        std::env::remove_var("RECLAIM_FAKE_DERATES");
        let settings = folder.join("settings.toml");
        let settings_arg = settings.to_string_lossy().to_string();
        std::fs::write(&settings, settings_text(&cases().join("design/chain.v"))).unwrap();

        // a clean start
        assert_eq!(code(&["check", &settings_arg]), (0, String::new()));

        // a loaded net missing from one corner's SPEF
        std::fs::write(folder.join("fast.spef"), spef(&nets[..3])).unwrap();
        let (exit, message) = code(&["check", &settings_arg]);
        assert_eq!(exit, 2, "{}", message);
        assert!(
            message.starts_with("fast SPEF") && message.contains("first n2"),
            "{}",
            message
        );
        std::fs::write(folder.join("fast.spef"), spef(&nets)).unwrap();

        // SPEF of another block, and in a unit that the reader does not take
        let good = std::fs::read_to_string(cases().join("check/chain.spef")).unwrap();
        std::fs::write(folder.join("slow.spef"), &good).unwrap();
        assert_eq!(code(&["check", &settings_arg]), (0, String::new()));
        for (from, to, expected) in [
            (
                "*DESIGN \"chain\"",
                "*DESIGN \"chain_old\"",
                "slow.spef:6: *DESIGN chain_old is not the database's block chain",
            ),
            (
                "*R_UNIT 1 KOHM",
                "*R_UNIT 1 MOHM",
                "slow.spef:17: *R_UNIT 1 MOHM is not supported",
            ),
            (
                "*DESIGN \"chain\"\n",
                "",
                "slow.spef: the header has no *DESIGN line",
            ),
        ] {
            std::fs::write(folder.join("slow.spef"), good.replace(from, to)).unwrap();
            let (exit, message) = code(&["check", &settings_arg]);
            assert_eq!(exit, 2, "{}", message);
            assert!(
                message.starts_with("slow SPEF ") && message.contains(expected),
                "{}",
                message
            );
        }
        std::fs::write(folder.join("slow.spef"), spef(&nets)).unwrap();

        // derates short of the settings
        std::env::set_var("RECLAIM_FAKE_DERATES", cases().join("timing/derates.tsv"));
        let (exit, message) = code(&["check", &settings_arg]);
        assert_eq!(exit, 3, "{}", message);
        assert!(message.contains("early net derate 0.03"), "{}", message);
        std::env::remove_var("RECLAIM_FAKE_DERATES");

        // a stale netlist
        let stale = folder.join("stale.v");
        let text = std::fs::read_to_string(cases().join("design/chain.v")).unwrap();
        std::fs::write(&stale, text.replace("i1 (.A(n2)", "i1 (.A(n1)")).unwrap();
        std::fs::write(&settings, settings_text(&stale)).unwrap();
        let (exit, message) = code(&["check", &settings_arg]);
        assert_eq!(exit, 2, "{}", message);
        assert!(message.starts_with("netlist is stale: "), "{}", message);

        // no OpenROAD to start
        let missing = settings_text(&cases().join("design/chain.v")).replace(
            &cases().join("pool/openroad").display().to_string(),
            "/nonexistent/openroad",
        );
        std::fs::write(&settings, missing).unwrap();
        let (exit, message) = code(&["check", &settings_arg]);
        assert_eq!(exit, 4, "{}", message);

        // usage and report
        assert_eq!(code(&["frobnicate"]).0, 2);
        assert_eq!(code(&["check"]).0, 2);
        assert_eq!(code(&["replay", "--no-edits", &settings_arg]).0, 2);
        let (exit, message) = code(&["report", &folder.to_string_lossy()]);
        assert_eq!(exit, 2);
        assert!(message.contains("no summary.json"), "{}", message);
        let _ = std::fs::remove_dir_all(&folder);
        let logs = std::env::temp_dir().join(format!("reclaim-check-{}", std::process::id()));
        let _ = std::fs::remove_dir_all(logs);
    }
}
