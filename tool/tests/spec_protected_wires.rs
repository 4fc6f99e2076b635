// ----------------------------------------------------------------------------
// spec_protected_wires.rs : protected wires unchanged by an ECO round
// ----------------------------------------------------------------------------

mod common;

use std::collections::{BTreeMap, BTreeSet};
use std::path::Path;
use std::process::Command;

use reclaim::design;
use reclaim::model::{Design, InstClass};

use common::{read, scratch};

fn canonical(odb: &Path, out: &Path) -> String {
    let status = Command::new(common::openroad_on_path())
        .args(["-no_splash", "-exit"])
        .arg(common::root().join("tcl/canonical.tcl"))
        .env("RECLAIM_ODB", odb)
        .env("RECLAIM_OUT", out)
        .output()
        .expect("openroad starts");
    assert!(
        status.status.success() && out.is_file(),
        "canonical dump of {} failed: {}",
        odb.display(),
        String::from_utf8_lossy(&status.stderr)
    );
    read(out)
}

// net NAME DONT_TOUCH WIRE lines of a canonical dump, by name
fn net_rows(dump: &str) -> BTreeMap<String, String> {
    dump.lines()
        .filter(|line| line.starts_with("net\t"))
        .map(|line| (line.split('\t').nth(1).unwrap().to_string(), line.to_string()))
        .collect()
}

// The protected nets as the ECO session must hold them: nets of signal
// type CLOCK, nets with a macro pin, dont_touch nets, and the nets of the
// timer's clock network in either mode.
fn protected(dumps: &[Design]) -> BTreeSet<String> {
    let mut nets = BTreeSet::new();
    for design in dumps {
        for (n, net) in design.nets.iter().enumerate() {
            let pins: Vec<usize> = (0..design.pins.len()).filter(|&p| design.pin_net[p] == n).collect();
            let clock_pin = pins.iter().any(|&p| design.pins[p].clock);
            let macro_pin = pins.iter().any(|&p| {
                design.pins[p]
                    .inst
                    .is_some_and(|i| design.instances[i].class == InstClass::Block)
            });
            if net.sigtype == "CLOCK" || net.dont_touch || clock_pin || macro_pin {
                nets.insert(net.name.clone());
            }
        }
    }
    nets
}

fn report_value(eco: &str, key: &str) -> String {
    eco.lines()
        .find_map(|line| line.strip_prefix(&format!("{}\t", key)))
        .unwrap_or_else(|| panic!("eco.tsv has no {}", key))
        .to_string()
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_round_leaves_every_protected_wire_as_in_the_start() {
    let folder = scratch("protected-wires");
    let output = folder.join("out");
    let text = common::gcd_settings(&folder, None, None, &output)
        .replace("[route]\nthreads = 3\n", "[route]\nthreads = 2\n")
        .replace("timeout  = 1800\n", "timeout  = 1800\nrounds   = 1\n");
    let settings = folder.join("settings.toml");
    common::write(&settings, &text);
    let exit = common::reclaim(&["run", &settings.display().to_string()], &[], &[]);
    assert!(exit.code == 0 || exit.code == 1, "the run failed: {}", exit.text());

    // the round rerouted nets, so the router had the chance to move wires
    let round = output.join("rounds/round_1");
    let eco = read(&round.join("eco/eco.tsv"));
    let rerouted: usize = report_value(&eco, "nets_rerouted").parse().expect("a count");
    let lines = common::edit_rows(&read(&round.join("changes.tsv")));
    eprintln!("round 1: {} lines, {} nets rerouted", lines.len(), rerouted);
    assert!(rerouted > 0, "round 1 rerouted no net, so it shows nothing: {:?}", lines);

    // protected nets from the start's own dumps, one a mode
    let dumps: Vec<Design> = ["func", "test"]
        .iter()
        .map(|mode| {
            design::read_dump(&output.join(format!("start/design_{}", mode)))
                .unwrap_or_else(|failure| panic!("{}", failure.message))
        })
        .collect();
    let nets = protected(&dumps);
    assert!(!nets.is_empty(), "gcd has no protected net");

    let start_odb = common::gcd_fixture().join("results/asap7/gcd/base/6_final.odb");
    let before = net_rows(&canonical(&start_odb, &folder.join("start.canonical")));
    let after = net_rows(&canonical(&round.join("eco/design.odb"), &folder.join("round.canonical")));
    let mut changed = Vec::new();
    for net in &nets {
        let was = before.get(net).unwrap_or_else(|| panic!("{} is not in the start's dump", net));
        match after.get(net) {
            Some(now) if now == was => {}
            Some(_) => changed.push(format!("{} has another wire", net)),
            None => changed.push(format!("{} is gone", net)),
        }
    }
    assert!(changed.is_empty(), "{} of {} protected nets changed: {:?}", changed.len(), nets.len(), changed);
    assert_eq!(report_value(&eco, "protected_changed"), "0");
}
