// ----------------------------------------------------------------------------
// spec_settings.rs : settings defaults, paths, patterns and hash
// ----------------------------------------------------------------------------

mod common;

use std::path::Path;

use reclaim::liberty;
use reclaim::model::{Corner, Vt};
use reclaim::settings;

use common::{case, read, Small};

fn parsed(small: &Small) -> settings::Settings {
    settings::read(&small.settings)
        .unwrap_or_else(|failure| panic!("settings refused: {}", failure.message))
}

// ============================================================================
// Defaults
// ============================================================================

#[test]
fn defaults_follow_the_table() {
    let small = Small::new("settings-defaults");
    small.edit(|text| {
        text.replace("openroad = ", "# openroad = ")
            .replace("timeout  = 60", "")
    });
    let settings = parsed(&small);
    assert_eq!(settings.derate_cell, 0.05);
    assert_eq!(settings.derate_net, 0.05);
    assert_eq!(settings.derate_macro, 0.10);
    assert_eq!(settings.guard_setup, 10.0);
    assert_eq!(settings.guard_hold, 5.0);
    assert!(settings.guard_noise.is_none());
    assert!(settings.protect_instances.is_empty());
    assert!(settings.protect_nets.is_empty());
    assert!(settings.dont_use.is_empty());
    assert_eq!(settings.min_layer, "M2");
    assert_eq!(settings.max_layer, "M7");
    assert_eq!(settings.extract_slow, 0);
    assert_eq!(settings.extract_fast, 0);
    assert_eq!(settings.rounds, 3);
    assert_eq!(settings.batch, 200);
    assert_eq!(settings.timeout, 3600.0);
    assert_eq!(settings.openroad, Path::new("openroad"));
    assert!(settings.top.is_none());
    let threads = std::thread::available_parallelism().map(|n| n.get()).unwrap_or(1);
    assert_eq!(settings.route_threads, threads);
}

#[test]
fn default_vt_suffixes_map_asap7_names() {
    let small = Small::new("settings-vt");
    let settings = parsed(&small);
    let mut suffixes = settings.vt_suffix.clone();
    suffixes.sort();
    assert_eq!(
        suffixes,
        vec![
            (Vt::Slvt, "_SL".to_string()),
            (Vt::Lvt, "_L".to_string()),
            (Vt::Rvt, "_R".to_string()),
        ]
    );
    assert_eq!(liberty::vt_of("INVx2_ASAP7_75t_SL", &settings.vt_suffix), Some(Vt::Slvt));
    assert_eq!(liberty::vt_of("INVx2_ASAP7_75t_L", &settings.vt_suffix), Some(Vt::Lvt));
    assert_eq!(liberty::vt_of("INVx2_ASAP7_75t_R", &settings.vt_suffix), Some(Vt::Rvt));
    assert_eq!(liberty::vt_of("fakeram7_256x32", &settings.vt_suffix), None);
}

#[test]
fn settings_hash_is_sha256_of_the_bytes() {
    use sha2::{Digest, Sha256};
    let small = Small::new("settings-hash");
    let settings = parsed(&small);
    let digest: String = Sha256::digest(std::fs::read(&small.settings).unwrap())
        .iter()
        .map(|byte| format!("{:02x}", byte))
        .collect();
    assert_eq!(settings.hash, digest);
}

// ============================================================================
// Paths
// ============================================================================

#[test]
fn relative_paths_count_from_the_settings_folder() {
    let small = Small::new("settings-relative");
    let local = small.folder.join("inputs");
    std::fs::create_dir_all(&local).unwrap();
    std::fs::copy(case("small/small.v"), local.join("small.v")).unwrap();
    small.edit(|text| {
        text.replace(
            &case("small/small.v").display().to_string(),
            "inputs/small.v",
        )
    });
    let elsewhere = common::scratch("settings-relative-cwd");
    let exit = std::process::Command::new(env!("CARGO_BIN_EXE_reclaim"))
        .current_dir(&elsewhere)
        .args(["check", &small.arg()])
        .output()
        .unwrap();
    assert_eq!(
        exit.status.code(),
        Some(0),
        "{}",
        String::from_utf8_lossy(&exit.stderr)
    );
    let settings = parsed(&small);
    assert_eq!(
        settings.netlist.canonicalize().unwrap(),
        local.join("small.v").canonicalize().unwrap()
    );
}

#[test]
fn environment_variables_expand_in_both_forms() {
    let small = Small::new("settings-env");
    let cases = common::cases().display().to_string();
    small.edit(|text| {
        text.replace(&format!("{}/small/small.v", cases), "${RECLAIM_SPEC_CASES}/small/small.v")
            .replace(&format!("{}/small/slow.spef", cases), "$RECLAIM_SPEC_CASES/small/slow.spef")
    });
    let exit = common::reclaim(&["check", &small.arg()], &[("RECLAIM_SPEC_CASES", &cases)], &[]);
    assert_eq!(exit.code, 0, "{}", exit.text());
}

#[test]
fn openroad_without_slash_is_found_on_the_path() {
    let small = Small::new("settings-path");
    let worker = case("worker").display().to_string();
    small.edit(|text| text.replace(&format!("{}/openroad", worker), "openroad"));
    let path = format!("{}:{}", worker, std::env::var("PATH").unwrap_or_default());
    let exit = common::reclaim(&["check", &small.arg()], &[("PATH", &path)], &[]);
    assert_eq!(exit.code, 0, "{}", exit.text());
}

#[test]
fn worker_paths_with_blank_or_tcl_character_are_refused() {
    let mut problems = common::Problems::default();
    for name in ["out put", "out[1]", "out$x", "out{a}"] {
        let small = Small::new("settings-special");
        let output = small.folder.join(name);
        small.edit(|text| text.replace(&small.output.display().to_string(), &output.display().to_string()));
        let exit = small.run();
        problems.check(exit.code == 2, || format!("'{}': {}", name, exit.text()));
        problems.check(!output.exists(), || format!("'{}' was created", output.display()));
    }
    problems.finish();
}

// ============================================================================
// Liberty patterns
// ============================================================================

#[test]
fn link_and_target_count_as_one_file() {
    let small = Small::new("settings-link");
    let link = small.folder.join("link_ss.lib");
    std::os::unix::fs::symlink(case("lib/spec_ss.lib"), &link).unwrap();
    let target = case("lib/spec_ss.lib").display().to_string();
    small.edit(|text| {
        text.replace(
            &format!("[\"{}\"]", target),
            &format!("[\"{}\", \"{}\"]", target, link.display()),
        )
    });
    let exit = small.check();
    assert_eq!(exit.code, 0, "{}", exit.text());
}

fn typical_sources(settings: &settings::Settings) -> Vec<liberty::Source> {
    settings
        .liberty_sources()
        .into_iter()
        .filter(|source| source.corner == Some(Corner::Typical))
        .collect()
}

#[test]
fn pattern_skips_and_reports_files_without_vt_masters() {
    common::asap7_nldm();
    let small = Small::new("settings-sram");
    small.edit(|text| {
        text.replace(
            &format!("[\"{}\"]", case("lib/spec_tt.lib").display()),
            "[\"${FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*_TT_nldm_2*.lib*\"]",
        )
    });
    let settings = parsed(&small);
    let names: Vec<String> = settings
        .typical_liberty
        .iter()
        .map(|file| file.path.file_name().unwrap().to_string_lossy().to_string())
        .collect();
    assert_eq!(names.len(), 4, "{:?}", names);
    assert!(settings.typical_liberty.iter().all(|file| file.from_pattern));
    let options = liberty::Options {
        require: vec![Corner::Typical],
        ..settings.liberty_options()
    };
    let (library, report) = liberty::load(&typical_sources(&settings), &options)
        .unwrap_or_else(|failure| panic!("{}", failure.message));
    let skipped: Vec<String> = report
        .skipped
        .iter()
        .map(|path| path.file_name().unwrap().to_string_lossy().to_string())
        .collect();
    assert_eq!(skipped.len(), 1, "{:?}", skipped);
    assert!(skipped[0].contains("_SRAM_"), "{:?}", skipped);
    assert!(library.master("INVx2_ASAP7_75t_SL").is_some());
    assert!(library.master("INVx2_ASAP7_75t_SRAM").is_none());
}

#[test]
fn file_named_without_wildcard_is_always_read() {
    let sram = common::asap7_file("INVBUF", "SRAM", "TT");
    let small = Small::new("settings-sram-named");
    small.edit(|text| {
        text.replace(
            &format!("[\"{}\"]", case("lib/spec_tt.lib").display()),
            &format!("[\"{}\", \"{}\"]", case("lib/spec_tt.lib").display(), sram.display()),
        )
    });
    let settings = parsed(&small);
    assert!(settings.typical_liberty.iter().all(|file| !file.from_pattern));
    let options = liberty::Options {
        require: vec![Corner::Typical],
        ..settings.liberty_options()
    };
    let (library, report) = liberty::load(&typical_sources(&settings), &options)
        .unwrap_or_else(|failure| panic!("{}", failure.message));
    assert!(report.skipped.is_empty(), "{:?}", report.skipped);
    assert!(library.master("INVx2_ASAP7_75t_SRAM").is_some());
}

#[test]
fn leakage_is_the_state_average_group() {
    let sources = vec![liberty::Source {
        path: common::asap7_file("INVBUF", "RVT", "TT"),
        corner: Some(Corner::Typical),
        from_pattern: false,
    }];
    let options = liberty::Options {
        require: vec![Corner::Typical],
        ..liberty::Options::default()
    };
    let (library, _) = liberty::load(&sources, &options).unwrap_or_else(|failure| panic!("{}", failure.message));
    let text = common::read_liberty_text(&sources[0].path);
    let expected = common::asap7_leakage(&text, "INVx2_ASAP7_75t_R");
    assert!((expected - 0.102).abs() < 0.001, "file gives {} nW", expected);
    let master = library.master("INVx2_ASAP7_75t_R").expect("INVx2 in R");
    assert!((master.leakage() - expected).abs() < 1e-6, "{} nW against {} nW", master.leakage(), expected);
}

#[test]
fn spec_library_leakage_reads_cell_leakage_power() {
    let library = common::spec_library();
    let master = library.master("BUFx4_ASAP7_75t_SL").unwrap();
    assert!((master.leakage() - 23.8277).abs() < 1e-6, "{}", master.leakage());
    let text = read(&case("lib/spec_tt.lib"));
    assert!(text.contains("cell_leakage_power : 23.8277;"));
}
