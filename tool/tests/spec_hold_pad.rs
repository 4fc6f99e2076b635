// ----------------------------------------------------------------------------
// spec_hold_pad.rs : hold endpoints inside the guard padded before routing
// ----------------------------------------------------------------------------

mod common;

use common::{edit_rows, Bench, Exit};

// ram0/D starts at +1 ps hold at test/fast, inside the 5 ps hold guard, and
// its net is a macro net. Its fan-in is pb (a port buffer), u0 and u1.
fn run(name: &str) -> (Bench, Exit) {
    run_case(name, "spec_hold_pad")
}

fn run_case(name: &str, case: &str) -> (Bench, Exit) {
    let bench = Bench::new(name, case, 1, "[guard]\nsetup = 10\nhold  = 5\n");
    let exit = bench.run();
    assert!(exit.code == 0 || exit.code == 1, "{}", exit.text());
    (bench, exit)
}

fn hold_at(endpoints: &str, pin: &str) -> f64 {
    endpoints
        .lines()
        .find(|line| line.starts_with(&format!("{}\t", pin)))
        .and_then(|line| line.split('\t').nth(2))
        .and_then(|value| value.parse().ok())
        .unwrap_or_else(|| panic!("{} not in the endpoints", pin))
}

// A pad is a slower master on u0 or u1, or a buffer on the input net of
// ram0/D's driver, since the endpoint's own net is protected.
fn is_pad(fields: &[String]) -> bool {
    let slower = |old: &str, new: &str| {
        let rank = |name: &str| match name.rsplit('_').next() {
            Some("SL") => 0,
            Some("L") => 1,
            Some("R") => 2,
            _ => -1,
        };
        rank(new) > rank(old)
    };
    match fields[0].as_str() {
        "resize" => fields[2] == "u0" || fields[2] == "u1",
        "swap" => (fields[2] == "u0" || fields[2] == "u1") && slower(&fields[3], &fields[4]),
        "insert_buffer" => fields[9].split(',').any(|load| load == "u1/A" || load == "u0/A"),
        _ => false,
    }
}

#[test]
fn endpoint_inside_the_guard_is_padded_before_the_first_route() {
    let (bench, exit) = run("hold_pad_first_route");
    let round = edit_rows(&bench.file("rounds/round_1/changes.tsv"));
    assert!(
        round.iter().any(|fields| is_pad(fields)),
        "the first round routes no pad for ram0/D: {:?}\n{}",
        round,
        exit.stderr
    );
    let refused: Vec<Vec<String>> = bench
        .declined()
        .into_iter()
        .filter(|row| row[1].ends_with("for ram0/D") || (row[0] == "ram0/D" && row[1] == "pad"))
        .collect();
    assert!(refused.is_empty(), "{} pad rows declined, the first: {:?}", refused.len(), refused.first());

    // the round's timing has the endpoint at the guard
    let endpoints = bench.file("rounds/round_1/endpoints_eco_test_fast.tsv");
    let hold: f64 = endpoints
        .lines()
        .find(|line| line.starts_with("ram0/D\t"))
        .and_then(|line| line.split('\t').nth(2))
        .and_then(|value| value.parse().ok())
        .expect("ram0/D in the round's endpoints");
    assert!(hold >= 5.0 - 0.01, "ram0/D is at {} ps after the pad", hold);
}

// Once padded, ram0/D's hold spending floor is the 5 ps guard. The timer
// puts u0 in R at 4 ps and in L at 4.5 ps, above the start's 1 ps and below
// the guard. Whichever option the queue offers first is declined at the
// raised floor, and the declined option leaves u0 its next one from its
// start master, which is declined at the same floor, so u0 keeps SL.
#[test]
fn padded_endpoint_keeps_the_guard_as_its_floor() {
    let (bench, exit) = run_case("hold_pad_floor", "spec_hold_pad_next");
    let round = edit_rows(&bench.file("rounds/round_1/changes.tsv"));
    assert!(
        round.iter().any(|fields| is_pad(fields)),
        "the first round routes no pad for ram0/D: {:?}\n{}",
        round,
        exit.stderr
    );
    let hold = hold_at(&bench.file("rounds/round_1/endpoints_eco_test_fast.tsv"), "ram0/D");
    assert!(hold >= 5.0 - 0.01, "ram0/D is at {} ps after the pad", hold);

    let declined = bench.declined();
    let u0: Vec<&Vec<String>> = declined.iter().filter(|row| row[0] == "u0").collect();
    let at_floor = |master: &str| {
        u0.iter().any(|row| {
            row[1] == format!("swap {}", master)
                && row[2] == "hold_floor"
                && row[3] == "test/fast"
                && row[4].contains("ram0/D")
                && row[4].contains("5.000")
        })
    };
    for master in ["INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_L"] {
        assert!(
            at_floor(master),
            "u0's option {} is not declined at the raised 5 ps floor: {:?}",
            master,
            u0
        );
    }

    let delivered = bench.edits("changes.tsv");
    assert!(
        !delivered.iter().any(|fields| fields[0] == "swap" && fields[2] == "u0"),
        "a swap of u0 below the raised floor was delivered: {:?}",
        delivered
    );
}
