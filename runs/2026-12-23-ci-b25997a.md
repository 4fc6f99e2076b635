# CI of commit b25997a: slew ceiling of nets laid anew on the reduced block

A clean clone of commit b25997a ran `.ci/run` with an empty HOME on a
machine with no other run, after the eighth full-size run had been
stopped. Every part passed in 20.2 minutes, as the table below gives.

| Part | Seconds | Result |
|---|---:|---|
| frozen (both manifests) | 1 | passed |
| unit | 386 | passed |
| tcl | 116 | passed |
| start (cached) | 1 | passed |
| e2e | 676 | passed |
| replay | 531 | passed |
| protected | 1 | passed |
| signoff | 144 | passed |
| faults | 455 | passed |

The end-to-end run passed its one round with the default relative slew
noise of 0.35 on rebuilt trees and joined nets, and no electrical noise
file. By the tool's own figures it cut standard-cell leakage at TT from
28,862.4 to 14,473.6 nW (-49.9%, against -49.9% for d0846f8), with 0.6%
less cell area, every scene's setup WNS at or above the start's and no
hold, slew, capacitance or fanout violation. signoff's power check is not
among CI's checks, so the leakage figure is the tool's.

An earlier clean-clone run of the same commit, started at 22:47 UTC beside
the eighth full-size run's repair, was stopped by its memory watchdog
after two minutes, too late: the kernel had already killed the full-size
run's marker repair session (`runs/2026-12-23-full-eighth-run.md`).
