// ----------------------------------------------------------------------------
// spec_rerun.rs : rounds run again with raised guards
// ----------------------------------------------------------------------------

use reclaim::flow::run_again;
use reclaim::floors::{Guards, Noise, SceneNoise};
use reclaim::summary::Status;

const SCENES: [&str; 4] = ["func/slow", "func/fast", "test/slow", "test/fast"];

const GUARDS: Guards = Guards {
    setup: 10.0,
    hold: 5.0,
};

// ============================================================================
// Measured noise
// ============================================================================

// Noise of a no-edit reroute that moved one scene by the given setup and
// hold losses and the others by nothing.
fn measured(scene: &str, setup: f64, hold: f64) -> Noise {
    let scenes = SCENES
        .iter()
        .map(|name| {
            let (setup_loss, hold_loss) = if *name == scene { (setup, hold) } else { (0.0, 0.0) };
            SceneNoise {
                scene: name.to_string(),
                endpoints: 12,
                setup_loss,
                hold_loss,
                wns_start: 20.0,
                wns_replay: 20.0 - setup_loss,
                tns_start: 0.0,
                tns_replay: 0.0,
                hold_worst_start: 2.0,
                hold_worst_replay: 2.0 - hold_loss,
                ..SceneNoise::default()
            }
        })
        .collect();

    Noise {
        changes: "changes.tsv".to_string(),
        nets: vec!["n14".to_string(), "n27".to_string()],
        net_count: 2,
        setup,
        hold,
        scenes,
    }
}

// The final list is empty, so the no-edit reroute touched no net.
fn measured_on_empty_list() -> Noise {
    Noise {
        changes: "changes.tsv".to_string(),
        scenes: SCENES
            .iter()
            .map(|name| SceneNoise {
                scene: name.to_string(),
                ..SceneNoise::default()
            })
            .collect(),
        ..Noise::default()
    }
}

// ============================================================================
// Passed runs
// ============================================================================

// A passing final replay was judged with the measured noise, so it is
// delivered even where that noise is larger than the guard.
#[test]
fn passed_with_setup_noise_above_the_guard_is_delivered() {
    let noise = measured("func/slow", 13.5, 1.0);
    assert!(!run_again(Status::Passed, Some(&noise), GUARDS));
}

#[test]
fn passed_with_hold_noise_above_the_guard_is_delivered() {
    let noise = measured("test/fast", 2.0, 7.25);
    assert!(!run_again(Status::Passed, Some(&noise), GUARDS));
}

#[test]
fn passed_with_both_noises_above_the_guards_is_delivered() {
    let noise = measured("func/fast", 40.0, 40.0);
    assert!(!run_again(Status::Passed, Some(&noise), GUARDS));
}

#[test]
fn passed_within_the_guards_is_delivered() {
    let noise = measured("func/slow", 4.0, 1.0);
    assert!(!run_again(Status::Passed, Some(&noise), GUARDS));
}

// ============================================================================
// Fell back, noise past a guard
// ============================================================================

#[test]
fn fell_back_with_setup_noise_above_the_guard_runs_again() {
    let noise = measured("func/slow", 13.5, 1.0);
    assert!(run_again(Status::FellBack, Some(&noise), GUARDS));
}

#[test]
fn fell_back_with_hold_noise_above_the_guard_runs_again() {
    let noise = measured("test/fast", 2.0, 7.25);
    assert!(run_again(Status::FellBack, Some(&noise), GUARDS));
}

// 0.02 ps is past the guard by more than the 0.01 ps tolerance of the
// floors.
#[test]
fn fell_back_with_noise_just_past_a_guard_runs_again() {
    let setup = measured("test/slow", GUARDS.setup + 0.02, 0.0);
    assert!(run_again(Status::FellBack, Some(&setup), GUARDS));

    let hold = measured("func/fast", 0.0, GUARDS.hold + 0.02);
    assert!(run_again(Status::FellBack, Some(&hold), GUARDS));
}

// ============================================================================
// Fell back, noise within the guards
// ============================================================================

#[test]
fn fell_back_with_noise_below_both_guards_does_not_run_again() {
    let noise = measured("func/slow", 6.0, 3.5);
    assert!(!run_again(Status::FellBack, Some(&noise), GUARDS));
}

// The guards rise only to noise larger than them, so a noise equal to the
// guard already used would repeat the same rounds.
#[test]
fn fell_back_with_noise_equal_to_the_guards_does_not_run_again() {
    let noise = measured("test/fast", GUARDS.setup, GUARDS.hold);
    assert!(!run_again(Status::FellBack, Some(&noise), GUARDS));
}

#[test]
fn fell_back_with_noise_just_below_the_guards_does_not_run_again() {
    let noise = measured("func/fast", GUARDS.setup - 0.005, GUARDS.hold - 0.005);
    assert!(!run_again(Status::FellBack, Some(&noise), GUARDS));
}

// A guard raised by under 0.01 ps moves no floor by more than the
// tolerance that already counts as meeting it, so the rounds would repeat.
#[test]
fn fell_back_with_noise_within_tolerance_of_the_guards_does_not_run_again() {
    let setup = measured("func/slow", GUARDS.setup + 0.005, 0.0);
    assert!(!run_again(Status::FellBack, Some(&setup), GUARDS));

    let hold = measured("test/fast", 0.0, GUARDS.hold + 0.005);
    assert!(!run_again(Status::FellBack, Some(&hold), GUARDS));
}

#[test]
fn fell_back_with_zero_guards_and_no_noise_does_not_run_again() {
    let guards = Guards {
        setup: 0.0,
        hold: 0.0,
    };
    let noise = measured("func/slow", 0.0, 0.0);
    assert!(!run_again(Status::FellBack, Some(&noise), guards));
}

// ============================================================================
// Fell back to the empty list
// ============================================================================

#[test]
fn fell_back_with_no_measured_noise_does_not_run_again() {
    assert!(!run_again(Status::FellBack, None, GUARDS));
}

#[test]
fn fell_back_to_the_empty_list_does_not_run_again() {
    let noise = measured_on_empty_list();
    assert!(!run_again(Status::FellBack, Some(&noise), GUARDS));

    let guards = Guards {
        setup: 0.0,
        hold: 0.0,
    };
    assert!(!run_again(Status::FellBack, Some(&noise), guards));
}
