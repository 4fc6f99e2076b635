// ----------------------------------------------------------------------------
// spec_access_retry.rs : fresh ECO sessions after DRT-1231
// ----------------------------------------------------------------------------

mod common;

use std::collections::BTreeSet;
use std::path::{Path, PathBuf};
use std::process::Command;

use reclaim::settings;

use common::{read, scratch, write, Bench};

// ============================================================================
// Bench runs on the stand-in whose sessions lose pins
// ============================================================================

// One ECO session as the stand-in recorded it
#[derive(Debug)]
struct Session {
    name: String,
    retry: Option<String>,
    terms: Option<Vec<String>>,
    pid: String,
}

fn standin() -> PathBuf {
    common::case("spec_access_retry/standin/openroad")
}

// The bench of the fall-back tests on this stand-in, with `retries` in
// [route] where given.
fn bench(name: &str, case: &str, retries: Option<u32>) -> Bench {
    let bench = Bench::new(
        name,
        &format!("spec_access_retry/{}", case),
        1,
        "[guard]\nsetup = 10\nhold  = 5\n",
    );
    let text = read(&bench.settings);
    let stock = common::bench_standin().display().to_string();
    assert!(text.contains(&stock), "the bench settings do not name the stand-in");
    let mut text = text.replace(&stock, &standin().display().to_string());
    if let Some(count) = retries {
        let route = "[route]\nthreads = 1\n";
        assert!(text.contains(route), "the bench settings have no [route] table");
        text = text.replace(route, &format!("{}retries = {}\n", route, count));
    }
    write(&bench.settings, &text);
    bench
}

// "access SESSION MODE retry R terms T pid P" lines, in order
fn sessions(bench: &Bench) -> Vec<Session> {
    if !bench.log.exists() {
        return Vec::new();
    }
    read(&bench.log)
        .lines()
        .filter_map(|line| {
            let words: Vec<&str> = line.split_whitespace().collect();
            if words.first() != Some(&"access") || words.len() != 9 {
                return None;
            }
            let given = |word: &str| (word != "-").then(|| word.to_string());
            Some(Session {
                name: words[1].to_string(),
                retry: given(words[4]),
                terms: given(words[6]).map(|terms| terms.split('|').map(str::to_string).collect()),
                pid: words[8].to_string(),
            })
        })
        .collect()
}

fn named<'s>(all: &'s [Session], name: &str) -> Vec<&'s Session> {
    all.iter().filter(|session| session.name == name).collect()
}

fn pin_set(terms: &[String]) -> BTreeSet<String> {
    terms.iter().cloned().collect()
}

// Every file of that name under a folder
fn find(folder: &Path, name: &str) -> Vec<PathBuf> {
    let mut found = Vec::new();
    let Ok(entries) = std::fs::read_dir(folder) else {
        return found;
    };
    for entry in entries.flatten() {
        let path = entry.path();
        if path.is_dir() {
            found.extend(find(&path, name));
        } else if path.file_name().is_some_and(|file| file == name) {
            found.push(path);
        }
    }
    found.sort();
    found
}

// A first session takes no access pins: either variable unset, empty or 0.
fn first_session_is_plain(session: &Session) -> bool {
    let retry_plain = session.retry.as_deref().is_none_or(|retry| retry == "0");
    let terms_plain = session
        .terms
        .as_ref()
        .is_none_or(|terms| terms.iter().all(|line| line.trim().is_empty()));
    retry_plain && terms_plain
}

// ============================================================================
// Default
// ============================================================================

#[test]
fn retries_default_to_three() {
    let bench = bench("access-default", "same_pin", None);
    let read = settings::read(&bench.settings)
        .unwrap_or_else(|failure| panic!("settings refused: {}", failure.message));
    assert_eq!(read.route_retries, 3);
}

// ============================================================================
// Retry that recovers
// ============================================================================

// Round 1's first session stops on u0/A (twice) and u1/A, and its retry
// routes. The run goes on past the round and delivers.
#[test]
fn retry_names_each_lost_pin_once_and_the_run_goes_on() {
    let bench = bench("access-recovered", "recovered", None);
    let exit = bench.run();
    let all = sessions(&bench);
    assert_eq!(exit.code, 0, "{}\nsessions: {:?}", exit.text(), all);

    let round = named(&all, "round_1");
    assert_eq!(round.len(), 2, "round 1 did not run exactly twice: {:?}", all);
    assert!(first_session_is_plain(round[0]), "the first session was given access pins: {:?}", round[0]);
    assert_eq!(round[1].retry.as_deref(), Some("1"), "RECLAIM_ACCESS_RETRY of the retry: {:?}", round[1]);
    let terms = round[1]
        .terms
        .clone()
        .unwrap_or_else(|| panic!("the retry had no RECLAIM_ACCESS_TERMS: {:?}", round[1]));
    let expected: BTreeSet<String> = ["u0/A", "u1/A"].iter().map(|pin| pin.to_string()).collect();
    assert_eq!(terms.len(), 2, "the access file is not one pin a line, each pin once: {:?}", terms);
    assert_eq!(pin_set(&terms), expected);
    assert_ne!(round[0].pid, round[1].pid, "the retry ran in the same process");

    assert!(
        all.iter().any(|session| session.name != "round_1"),
        "no ECO session ran after round 1: {:?}",
        all
    );
    assert_eq!(bench.summary()["status"], "passed");
}

#[test]
fn stopped_session_log_is_kept_as_eco_1_log() {
    let bench = bench("access-log", "recovered", None);
    let exit = bench.run();
    let kept = find(&bench.output, "eco.1.log");
    assert_eq!(kept.len(), 1, "eco.1.log files: {:?}\n{}", kept, exit.text());
    let log = read(&kept[0]);
    for pin in ["u0/A", "u1/A"] {
        let line = format!("[ERROR DRT-1231] Pin {} does not have access point", pin);
        assert!(log.contains(&line), "{} does not hold '{}':\n{}", kept[0].display(), line, log);
    }
    let session_log = kept[0].with_file_name("eco.log");
    assert!(session_log.is_file(), "no eco.log beside {}", kept[0].display());
    assert!(
        !read(&session_log).contains("DRT-1231"),
        "eco.log is still the stopped session's log"
    );
}

// ============================================================================
// Retries that fail the run
// ============================================================================

// The retry stops on the pin it was given, which is no new pin.
#[test]
fn retry_without_a_new_pin_fails_with_exit_4() {
    let bench = bench("access-same-pin", "same_pin", None);
    let exit = bench.run();
    let all = sessions(&bench);
    assert_eq!(exit.code, 4, "{}\nsessions: {:?}", exit.text(), all);
    let round = named(&all, "round_1");
    assert_eq!(round.len(), 2, "round 1 sessions: {:?}", all);
    assert_eq!(round[1].retry.as_deref(), Some("1"), "{:?}", round[1]);
    assert_eq!(round[1].terms.as_deref(), Some(&["u1/A".to_string()][..]), "{:?}", round[1]);
    assert_eq!(all.len(), 2, "sessions after the failed round: {:?}", all);
}

#[test]
fn no_retries_fail_at_the_first_stop() {
    let bench = bench("access-no-retry", "same_pin", Some(0));
    let exit = bench.run();
    let all = sessions(&bench);
    assert_eq!(exit.code, 4, "{}\nsessions: {:?}", exit.text(), all);
    assert_eq!(all.len(), 1, "a session ran after the stop: {:?}", all);
    assert_eq!(all[0].name, "round_1");
}

// Every session loses a pin not seen before, so only the count of retries
// stops the round: the first session and three retries, then exit 4.
#[test]
fn new_pin_every_time_stops_after_the_last_retry() {
    let bench = bench("access-new-pins", "new_pins", None);
    let exit = bench.run();
    let all = sessions(&bench);
    assert_eq!(exit.code, 4, "{}\nsessions: {:?}", exit.text(), all);
    let round = named(&all, "round_1");
    assert_eq!(round.len(), 3 + 1, "round 1 sessions: {:?}", all);
    assert_eq!(all.len(), round.len(), "sessions after the failed round: {:?}", all);
    assert!(first_session_is_plain(round[0]), "{:?}", round[0]);

    let lost = ["u0/A", "u1/A", "u3/A"];
    for (attempt, session) in round.iter().enumerate().skip(1) {
        assert_eq!(session.retry.as_deref(), Some(attempt.to_string().as_str()), "{:?}", session);
        let terms = session.terms.clone().unwrap_or_default();
        assert!(
            terms.contains(&lost[attempt - 1].to_string()),
            "retry {} lacks {}, which the session before it lost: {:?}",
            attempt,
            lost[attempt - 1],
            session
        );
    }
    let pids: BTreeSet<&str> = round.iter().map(|session| session.pid.as_str()).collect();
    assert_eq!(pids.len(), round.len(), "sessions shared a process: {:?}", round);
}

#[test]
fn explicit_retry_count_is_followed() {
    let bench = bench("access-two", "new_pins", Some(2));
    let exit = bench.run();
    let all = sessions(&bench);
    assert_eq!(exit.code, 4, "{}\nsessions: {:?}", exit.text(), all);
    assert_eq!(named(&all, "round_1").len(), 2 + 1, "round 1 sessions: {:?}", all);
}

// ============================================================================
// ECO session on the routed gcd fixture
// ============================================================================

const ACCESS_INST: &str = "_280_";
const ACCESS_NET: &str = "_053_";
const SWAP_INST: &str = "_281_";

fn dbu_of_start() -> i64 {
    let def = common::gcd_fixture().join("results/asap7/gcd/base/6_final.def");
    read(&def)
        .lines()
        .find(|line| line.starts_with("UNITS DISTANCE MICRONS"))
        .and_then(|line| line.split_whitespace().nth(3))
        .and_then(|number| number.parse().ok())
        .expect("DEF units")
}

fn eco_rows(path: &Path) -> Vec<(String, String)> {
    read(path)
        .lines()
        .skip(1)
        .filter_map(|line| line.split_once('\t'))
        .map(|(key, value)| (key.to_string(), value.to_string()))
        .collect()
}

fn eco_value(rows: &[(String, String)], key: &str) -> String {
    rows.iter()
        .find(|(name, _)| name == key)
        .map(|(_, value)| value.clone())
        .unwrap_or_else(|| panic!("eco.tsv has no {} row", key))
}

// One eco.tcl session on gcd with a single Vt swap, the access file holding
// `pins` and RECLAIM_ACCESS_RETRY set to `retry`.
fn gcd_session(name: &str, pins: &[&str], retry: u32) -> (std::process::Output, PathBuf) {
    let fixture = common::gcd_fixture();
    let folder = scratch(name);
    let master = "INVx1_ASAP7_75t_SL";
    let netlist = read(&fixture.join("results/asap7/gcd/base/6_final.v"));
    for line in [
        format!(" {} (.A({})", ACCESS_INST, ACCESS_NET),
        format!("{} {} (.A(", master, SWAP_INST),
    ] {
        assert!(netlist.contains(&line), "the gcd netlist no longer has '{}'", line);
    }
    let changes = folder.join("changes.tsv");
    write(
        &changes,
        &format!(
            "reclaim-changes\t1\nstart\t-\nsettings\t{}\ndbu\t{}\nswap\t0\t{}\t{}\t{}\n",
            common::SETTINGS,
            dbu_of_start(),
            SWAP_INST,
            master,
            master.replace("_SL", "_L"),
        ),
    );
    let access = folder.join("access.txt");
    write(&access, &pins.iter().map(|pin| format!("{}\n", pin)).collect::<String>());
    let out = folder.join("eco");
    let fill = read(&fixture.join("fill.cells")).split_whitespace().collect::<Vec<_>>().join(" ");
    let output = Command::new(common::openroad_on_path())
        .args(["-no_splash", "-exit"])
        .arg(common::root().join("tcl/eco.tcl"))
        .env("RECLAIM_ODB", fixture.join("results/asap7/gcd/base/6_final.odb"))
        .env("RECLAIM_CHANGES", &changes)
        .env("RECLAIM_OUT", &out)
        .env("RECLAIM_FILL", fill)
        .env("RECLAIM_MIN_LAYER", "M2")
        .env("RECLAIM_MAX_LAYER", "M7")
        .env("RECLAIM_CLOCK_MIN_LAYER", "M2")
        .env("RECLAIM_HOLD", "protected")
        .env("RECLAIM_FILL_WINDOW", "3")
        .env("RECLAIM_THREADS", "3")
        .env("RECLAIM_ACCESS_TERMS", &access)
        .env("RECLAIM_ACCESS_RETRY", retry.to_string())
        .env("RECLAIM_SCRIPTS", common::root().join("tcl"))
        .env_remove("RECLAIM_RULES")
        .env_remove("RECLAIM_NO_EDITS")
        .env_remove("RECLAIM_PROTECTED_NETS")
        .output()
        .expect("openroad starts");
    (output, out)
}

fn session_text(output: &std::process::Output) -> String {
    format!(
        "exit {:?}\nstdout:\n{}\nstderr:\n{}",
        output.status.code(),
        String::from_utf8_lossy(&output.stdout),
        String::from_utf8_lossy(&output.stderr)
    )
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_session_reports_its_retry_and_the_access_nets() {
    let pin = format!("{}/A", ACCESS_INST);
    let (output, out) = gcd_session("access-gcd", &[&pin], 2);
    assert_eq!(output.status.code(), Some(0), "{}", session_text(&output));
    let rows = eco_rows(&out.join("eco.tsv"));
    assert_eq!(eco_value(&rows, "access_retries"), "2");
    let extra = eco_value(&rows, "nets_rerouted_extra");
    let names: Vec<&str> = extra.split_whitespace().map(|name| name.trim_matches(|c| c == '{' || c == '}')).collect();
    assert_eq!(names, vec![ACCESS_NET], "nets_rerouted_extra is '{}'", extra);
    assert_eq!(eco_value(&rows, "nets_unrouted").trim(), "", "the access net was left unrouted");
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_session_fails_on_an_access_pin_that_is_not_connected() {
    let pin = format!("{}/ZN", ACCESS_INST);
    let (output, out) = gcd_session("access-gcd-bad", &[&pin], 1);
    assert_eq!(output.status.code(), Some(1), "{}", session_text(&output));
    assert!(session_text(&output).contains(&pin), "the failure does not name {}:\n{}", pin, session_text(&output));
    assert!(!out.join("design.odb").exists(), "the failed session wrote design.odb");
}
