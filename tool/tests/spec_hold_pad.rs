// ----------------------------------------------------------------------------
// spec_hold_pad.rs : hold endpoints inside the guard padded before routing
// ----------------------------------------------------------------------------

mod common;

use common::{edit_rows, Bench, Exit};

// ram0/D starts at +1 ps hold at test/fast, inside the 5 ps hold guard, and
// its net is a macro net. Its fan-in is pb (a port buffer), u0 and u1.
fn run(name: &str) -> (Bench, Exit) {
    let bench = Bench::new(name, "spec_hold_pad", 1, "[guard]\nsetup = 10\nhold  = 5\n");
    let exit = bench.run();
    assert!(exit.code == 0 || exit.code == 1, "{}", exit.text());
    (bench, exit)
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

// Once padded, ram0/D's hold spending floor is the guard, so a later swap
// of u0 that the timer puts at 4 ps (above the start's 1 ps, below the
// guard) is reverted as a hold_floor decline naming the raised floor.
#[test]
fn padded_endpoint_keeps_the_guard_as_its_floor() {
    let (bench, _) = run("hold_pad_floor");
    let declined = bench.declined();
    let row = declined
        .iter()
        .find(|row| row[0] == "u0" && row[2] == "hold_floor" && row[3] == "test/fast" && row[4].contains("ram0/D"))
        .unwrap_or_else(|| {
            panic!(
                "the swap of u0 below the raised floor is not declined; u0 rows: {:?}",
                declined.iter().filter(|row| row[0] == "u0").collect::<Vec<_>>()
            )
        });
    assert!(row[4].contains("5.000"), "the floor named is not the 5 ps guard: {}", row[4]);
    let delivered = bench.edits("changes.tsv");
    assert!(
        !delivered.iter().any(|fields| fields[0] == "swap" && fields[2] == "u0"),
        "the swap of u0 was delivered: {:?}",
        delivered
    );
}
