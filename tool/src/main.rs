// ----------------------------------------------------------------------------
// main.rs : reclaim command line
// ----------------------------------------------------------------------------

use std::path::{Path, PathBuf};

use reclaim::flow_api::{open_start, Outcome};
use reclaim::{report, settings, Failure, Result, EXIT_INPUT, EXIT_OK};

const USAGE: &str = "\
usage:
  reclaim check SETTINGS
  reclaim run SETTINGS
  reclaim replay [--no-edits] SETTINGS CHANGES OUT
  reclaim report FOLDER";

fn usage(message: &str) -> Failure {
    Failure::input(format!("{}\n{}", message, USAGE))
}

fn check(file: &Path) -> Result<()> {
    let settings = settings::read(file)?;
    let folder = std::env::temp_dir().join(format!("reclaim-check-{}", std::process::id()));
    if folder.exists() {
        std::fs::remove_dir_all(&folder)
            .map_err(|error| Failure::input(format!("{}: {}", folder.display(), error)))?;
    }
    eprintln!(
        "reclaim: worker logs go to {}",
        folder.join("logs").display()
    );
    let (start, pool) = open_start(&settings, &folder)?;
    pool.quit()?;
    print!("{}", report::start_text(&start));
    println!("check passed in {:.1} s", start.seconds);

    // The logs are kept only when the check fails.
    let _ = std::fs::remove_dir_all(&folder);
    Ok(())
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
                reclaim::flow::run(&settings).map(Outcome::exit_code)
            }
            _ => Err(usage("run takes one settings file")),
        },
        "replay" => {
            let no_edits = rest.first().map(String::as_str) == Some("--no-edits");
            let operands = if no_edits { &rest[1..] } else { rest };
            match operands {
                [file, changes, output] => {
                    let settings = settings::read(Path::new(file))?;
                    let changes = PathBuf::from(changes);
                    if !changes.is_file() {
                        return Err(Failure::input(format!(
                            "change list {} does not exist",
                            changes.display()
                        )));
                    }
                    reclaim::flow::replay(&settings, &changes, Path::new(output), no_edits)
                        .map(Outcome::exit_code)
                }
                _ => Err(usage(
                    "replay takes a settings file, a change list and an output folder",
                )),
            }
        }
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

    // One test, because the fake worker is chosen through the environment.
    #[test]
    fn commands_and_exit_codes() {
        let folder = std::env::temp_dir().join(format!("reclaim-cli-{}", std::process::id()));
        let _ = std::fs::remove_dir_all(&folder);
        std::fs::create_dir_all(&folder).unwrap();
        for name in [
            "start.odb",
            "slow.spef",
            "fast.spef",
            "func.sdc",
            "test.sdc",
            "rcx.rules",
        ] {
            std::fs::write(folder.join(name), "").unwrap();
        }
        std::env::set_var("RECLAIM_SCRIPTS", cases().join("pool"));
        std::env::remove_var("RECLAIM_FAKE_DERATES");
        let settings = folder.join("settings.toml");
        let settings_arg = settings.to_string_lossy().to_string();
        std::fs::write(&settings, settings_text(&cases().join("design/chain.v"))).unwrap();

        // a clean start
        assert_eq!(code(&["check", &settings_arg]), (0, String::new()));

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
