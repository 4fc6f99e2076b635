// ----------------------------------------------------------------------------
// spec_errors.rs : input errors, exit codes and untouched outputs
// ----------------------------------------------------------------------------

mod common;

use std::path::Path;

use common::{case, insert_after, line_of, names_line, read, remove_line, write, Exit, Problems, Small};

fn refused(exit: &Exit, code: i32, small: &Small) {
    assert_eq!(exit.code, code, "{}", exit.text());
    assert!(
        !small.output.exists(),
        "a refused run left {}\n{}",
        small.output.display(),
        exit.text()
    );
}

fn says(exit: &Exit, words: &[&str]) {
    for word in words {
        assert!(exit.stderr.contains(word), "message lacks '{}'\n{}", word, exit.text());
    }
}

// ============================================================================
// Start that checks clean
// ============================================================================

#[test]
fn clean_small_block_checks() {
    let small = Small::new("errors-clean");
    let exit = small.check();
    assert_eq!(exit.code, 0, "{}", exit.text());
    assert!(!small.output.exists(), "check wrote run.output\n{}", exit.text());
}

// ============================================================================
// Settings
// ============================================================================

#[test]
fn unknown_key_names_key_and_line() {
    let small = Small::new("errors-unknown-key");
    small.edit(|text| insert_after(text, "[run]", "roundz = 2"));
    let line = line_of(&small.text(), "roundz");
    for exit in [small.check(), small.run()] {
        refused(&exit, 2, &small);
        says(&exit, &["roundz"]);
        assert!(names_line(&exit.stderr, line), "line {} not named\n{}", line, exit.text());
    }
}

#[test]
fn unknown_table_is_refused() {
    let small = Small::new("errors-unknown-table");
    small.edit(|text| format!("{}\n[placement]\ndensity = 0.7\n", text));
    let exit = small.run();
    refused(&exit, 2, &small);
    says(&exit, &["placement"]);
}

#[test]
fn missing_required_keys_are_named() {
    let required = [
        ("corner.typical.liberty", "[corner.typical]", "liberty = [\""),
        ("extract.rules", "[extract]", "rules = \""),
        ("design.netlist", "[design]", "netlist = \""),
        ("library.fill", "[library]", "fill = [\""),
        ("run.output", "[run]", "output   = \""),
    ];
    let mut problems = Problems::default();
    for (key, table, line_start) in required {
        let small = Small::new(&format!("errors-missing-{}", key));
        let text = small.text();
        let start = line_of(&text, table);
        let victim = text
            .lines()
            .skip(start)
            .find(|line| line.starts_with(line_start))
            .unwrap_or_else(|| panic!("no {} line", key))
            .to_string();
        small.set(&remove_line(&text, &victim));
        let exit = small.run();
        let leaf = key.rsplit('.').next().unwrap();
        let section = &key[..key.len() - leaf.len() - 1];
        problems.check(exit.code == 2 && !small.output.exists(), || format!("{}: {}", key, exit.text()));
        problems.check(
            exit.stderr.contains(key) || (exit.stderr.contains(section) && exit.stderr.contains(leaf)),
            || format!("missing {} not named\n{}", key, exit.text()),
        );
    }
    problems.finish();
}

#[test]
fn missing_mode_is_refused() {
    let small = Small::new("errors-no-mode");
    let text = small.text();
    let start = text.find("[[mode]]").unwrap();
    let end = text.find("[library]").unwrap();
    small.set(&format!("{}{}", &text[..start], &text[end..]));
    let exit = small.run();
    refused(&exit, 2, &small);
    says(&exit, &["mode"]);
}

#[test]
fn wrong_type_and_range_name_the_key() {
    let cases = [
        ("[run]", "rounds = \"three\"", "rounds"),
        ("[run]", "batch = 0", "batch"),
        ("[run]", "timeout = -5", "timeout"),
        ("[guard]", "setup = \"ten\"", "setup"),
        ("[derate]", "cell = -0.05", "cell"),
        ("[derate]", "net = 1.5", "net"),
    ];
    let mut problems = Problems::default();
    for (table, line, key) in cases {
        let small = Small::new(&format!("errors-type-{}", key));
        let text = small.text().replace("timeout  = 60\n", "");
        let text = if text.contains(&format!("\n{}\n", table)) {
            insert_after(&text, table, line)
        } else {
            format!("{}\n{}\n{}\n", text, table, line)
        };
        small.set(&text);
        let number = line_of(&text, line);
        let exit = small.run();
        problems.check(exit.code == 2 && !small.output.exists(), || format!("{}: {}", line, exit.text()));
        problems.check(exit.stderr.contains(key), || format!("{}: key not named\n{}", line, exit.text()));
        problems.check(names_line(&exit.stderr, number), || {
            format!("{}: line {} not named\n{}", line, number, exit.text())
        });
    }
    problems.finish();
}

#[test]
fn unset_environment_variable_is_refused() {
    let small = Small::new("errors-unset-env");
    let cases = common::cases().display().to_string();
    small.edit(|text| {
        text.replace(
            &format!("{}/small/small.v", cases),
            "${RECLAIM_SPEC_NEVER_SET}/small/small.v",
        )
    });
    let line = line_of(&small.text(), "RECLAIM_SPEC_NEVER_SET");
    let exit = common::reclaim(&["run", &small.arg()], &[], &["RECLAIM_SPEC_NEVER_SET"]);
    refused(&exit, 2, &small);
    says(&exit, &["RECLAIM_SPEC_NEVER_SET"]);
    assert!(
        exit.stderr.contains("design.netlist") || exit.stderr.contains("netlist"),
        "key not named\n{}",
        exit.text()
    );
    assert!(names_line(&exit.stderr, line), "line {} not named\n{}", line, exit.text());
}

#[test]
fn bare_dollar_variable_is_refused_when_unset() {
    let small = Small::new("errors-unset-bare");
    let cases = common::cases().display().to_string();
    small.edit(|text| {
        text.replace(
            &format!("{}/small/slow.spef", cases),
            "$RECLAIM_SPEC_NEVER_SET/slow.spef",
        )
    });
    let exit = common::reclaim(&["check", &small.arg()], &[], &["RECLAIM_SPEC_NEVER_SET"]);
    refused(&exit, 2, &small);
    says(&exit, &["RECLAIM_SPEC_NEVER_SET"]);
}

#[test]
fn pattern_matching_no_file_is_refused() {
    let small = Small::new("errors-glob");
    let cases = common::cases().display().to_string();
    small.edit(|text| {
        text.replace(
            &format!("[\"{}/lib/spec_ss.lib\"]", cases),
            &format!("[\"{}/lib/spec_ss.lib\", \"{}/lib/nothing_*_SS.lib\"]", cases, cases),
        )
    });
    let line = line_of(&small.text(), "nothing_*_SS.lib");
    let exit = small.run();
    refused(&exit, 2, &small);
    says(&exit, &["nothing_*_SS.lib"]);
    assert!(
        exit.stderr.contains("corner.slow.liberty") || exit.stderr.contains("liberty"),
        "key not named\n{}",
        exit.text()
    );
    assert!(names_line(&exit.stderr, line), "line {} not named\n{}", line, exit.text());
}

#[test]
fn output_folder_that_is_not_empty_is_refused() {
    let small = Small::new("errors-output-full");
    write(&small.output.join("keep.txt"), "earlier run\n");
    let exit = small.run();
    assert_eq!(exit.code, 2, "{}", exit.text());
    says(&exit, &[&small.output.display().to_string()]);
    let entries: Vec<_> = std::fs::read_dir(&small.output).unwrap().collect();
    assert_eq!(entries.len(), 1, "the output folder was written\n{}", exit.text());
    assert_eq!(read(&small.output.join("keep.txt")), "earlier run\n");
}

// ============================================================================
// Liberty, netlist and masters
// ============================================================================

#[test]
fn liberty_syntax_error_names_file_and_line() {
    let small = Small::new("errors-liberty-syntax");
    let broken = small.folder.join("broken_ss.lib");
    let text = read(&case("lib/spec_ss.lib"));
    let number = line_of(&text, "cell (INVx2_ASAP7_75t_L)") + 3;
    let mut lines: Vec<String> = text.lines().map(str::to_string).collect();
    lines[number - 1] = "    pin (A) { direction : input ; capacitance 0.5 }".to_string();
    write(&broken, &(lines.join("\n") + "\n"));
    small.edit(|text| text.replace(&case("lib/spec_ss.lib").display().to_string(), &broken.display().to_string()));
    let exit = small.check();
    refused(&exit, 2, &small);
    says(&exit, &["broken_ss.lib"]);
    assert!(names_line(&exit.stderr, number), "line {} not named\n{}", number, exit.text());
}

#[test]
fn master_missing_at_a_corner_names_master_and_corner() {
    let small = Small::new("errors-liberty-master");
    let text = read(&case("lib/spec_ff.lib"));
    let start = text.find("  cell (INVx2_ASAP7_75t_SL)").unwrap();
    let block = common::cell_block(&text, "INVx2_ASAP7_75t_SL");
    let cut = format!("{}{}", &text[..start], &text[start + block.len() + 2..]);
    let short = small.folder.join("short_ff.lib");
    write(&short, &cut);
    small.edit(|text| text.replace(&case("lib/spec_ff.lib").display().to_string(), &short.display().to_string()));
    let exit = small.check();
    refused(&exit, 2, &small);
    says(&exit, &["INVx2_ASAP7_75t_SL", "fast"]);
}

#[test]
fn macro_without_macro_library_names_the_master() {
    let small = Small::new("errors-no-macro-lib");
    small.edit(|text| {
        let start = text.find("[macro]").unwrap();
        let end = text.find("[[mode]]").unwrap();
        format!("{}{}", &text[..start], &text[end..])
    });
    let exit = small.check();
    refused(&exit, 2, &small);
    says(&exit, &["spec_ram"]);
}

#[test]
fn stale_netlist_is_refused() {
    let small = Small::new("errors-stale");
    let stale = small.folder.join("stale.v");
    let text = read(&case("small/small.v"));
    let changed = text.replace("r3 (.A(n5),", "r3 (.A(n4),");
    assert_ne!(changed, text);
    write(&stale, &changed);
    small.edit(|text| text.replace(&case("small/small.v").display().to_string(), &stale.display().to_string()));
    let exit = small.check();
    refused(&exit, 2, &small);
    assert!(exit.stderr.contains("netlist is stale: "), "{}", exit.text());
}

#[test]
fn dont_use_covering_every_option_is_refused() {
    let small = Small::new("errors-dont-use");
    small.edit(|text| format!("{}\n[protect]\ndont_use = [\"*_ASAP7_75t_*\"]\n", text));
    let exit = small.check();
    refused(&exit, 2, &small);
    says(&exit, &["*_ASAP7_75t_*"]);
}

// ============================================================================
// Derates
// ============================================================================

fn with_sdc(small: &Small, mode_sdc: &str, file: &str) {
    let replacement = case(&format!("sdc/{}", file)).display().to_string();
    small.edit(|text| text.replace(&case(&format!("sdc/{}", mode_sdc)).display().to_string(), &replacement));
}

#[test]
fn late_only_derate_stops_check_with_code_3() {
    let small = Small::new("errors-late-only");
    with_sdc(&small, "small_test.sdc", "small_late_only.sdc");
    let exit = small.check();
    refused(&exit, 3, &small);
    assert!(exit.stderr.contains("test/"), "scene not named\n{}", exit.text());
    assert!(exit.stderr.contains("early"), "kind not named\n{}", exit.text());
    assert!(
        exit.stderr.contains("cell") || exit.stderr.contains("net"),
        "derate kind not named\n{}",
        exit.text()
    );
    assert!(exit.stderr.contains('0'), "value found not given\n{}", exit.text());
}

#[test]
fn late_only_derate_stops_run_before_output() {
    let small = Small::new("errors-late-only-run");
    with_sdc(&small, "small_func.sdc", "small_late_only.sdc");
    let exit = small.run();
    refused(&exit, 3, &small);
}

#[test]
fn missing_macro_derate_stops_check_with_code_3() {
    let small = Small::new("errors-no-macro-derate");
    with_sdc(&small, "small_func.sdc", "small_no_macro.sdc");
    let exit = small.check();
    refused(&exit, 3, &small);
    says(&exit, &["ram0", "func/"]);
}

#[test]
fn derate_below_settings_stops_check() {
    let small = Small::new("errors-derate-setting");
    small.edit(|text| format!("{}\n[derate]\ncell = 0.06\n", text));
    let exit = small.check();
    refused(&exit, 3, &small);
    says(&exit, &["cell"]);
}

// ============================================================================
// Routed gcd with OpenROAD
// ============================================================================

fn gcd_check(name: &str, sdc: Option<&Path>, spef_edit: Option<&str>) -> (Exit, std::path::PathBuf) {
    let folder = common::scratch(name);
    let output = folder.join("out");
    let mut text = common::gcd_settings(&folder, None, sdc, &output);
    if let Some(net) = spef_edit {
        let fixture = common::gcd_fixture();
        let spef = read(&fixture.join("slow.spef"));
        let cut = cut_spef_net(&spef, net);
        let path = folder.join("slow_cut.spef");
        write(&path, &cut);
        text = text.replace(&fixture.join("slow.spef").display().to_string(), &path.display().to_string());
        write(&folder.join("settings.toml"), &text);
    }
    let settings = folder.join("settings.toml").display().to_string();
    (common::reclaim(&["check", &settings], &[], &[]), output)
}

// The SPEF without one *D_NET section; its name map entry stays.
fn cut_spef_net(spef: &str, net: &str) -> String {
    let mut names = std::collections::HashMap::new();
    for line in spef.lines() {
        if let Some(rest) = line.strip_prefix('*') {
            let mut words = rest.split_whitespace();
            if let (Some(index), Some(name)) = (words.next(), words.next()) {
                if index.chars().all(|ch| ch.is_ascii_digit()) {
                    names.insert(format!("*{}", index), name.to_string());
                }
            }
        }
    }
    let mut out = String::new();
    let mut skipping = false;
    let mut cut = 0;
    for line in spef.lines() {
        if let Some(rest) = line.strip_prefix("*D_NET ") {
            let key = rest.split_whitespace().next().unwrap_or("");
            let name = names.get(key).map(String::as_str).unwrap_or(key);
            skipping = name == net;
            if skipping {
                cut += 1;
            }
        }
        if !skipping {
            out.push_str(line);
            out.push('\n');
        }
        if skipping && line.starts_with("*END") {
            skipping = false;
        }
    }
    assert_eq!(cut, 1, "net {} not found once in the SPEF", net);
    out
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_start_checks_clean() {
    let (exit, output) = gcd_check("errors-gcd-clean", None, None);
    assert_eq!(exit.code, 0, "{}", exit.text());
    assert!(!output.exists());
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_late_only_sdc_stops_check_with_code_3() {
    let fixture = common::gcd_fixture();
    let (exit, output) = gcd_check("errors-gcd-late", Some(&fixture.join("late_only.sdc")), None);
    assert_eq!(exit.code, 3, "{}", exit.text());
    assert!(exit.stderr.contains("early"), "{}", exit.text());
    assert!(!output.exists());
}

#[test]
#[ignore = "needs OpenROAD and the routed gcd fixture: make -C tests/cases/spec openroad-tests"]
fn gcd_spef_missing_a_net_stops_check_with_code_2() {
    let (exit, output) = gcd_check("errors-gcd-spef", None, Some("_000_"));
    assert_eq!(exit.code, 2, "{}", exit.text());
    assert!(exit.stderr.contains("slow"), "corner not named\n{}", exit.text());
    assert!(exit.stderr.contains("_000_"), "net not named\n{}", exit.text());
    assert!(!output.exists());
}
