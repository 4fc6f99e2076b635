.. ===========================================================================
.. user_guide.rst : reclaim guide for block owners
.. ===========================================================================

==================
reclaim user guide
==================

1 Design
========

reclaim takes a block that the stock flow has placed, routed and extracted,
and removes standard-cell leakage that the block no longer needs, while
setup and hold are kept at the slow and fast corners in both modes. The
edits are written to a change list, which can hold the five kinds listed in
the table below (datasheet, section 7).

=================  ===================================================================
Kind               Edit
=================  ===================================================================
``swap``           another Vt flavor of the same footprint
``resize``         another size, smaller for a cell option, hold cell or hold pad,
                   larger or smaller for a repeater that stays in a rebuilt tree
``remove_buffer``  a repeater or hold cell taken out, its loads moved to its input net
``insert_buffer``  a new buffer, in a rebuilt tree or as a hold pad
``reroute``        a net of a rebuilt tree whose loads changed, rerouted
=================  ===================================================================

The list is applied to a fresh copy of the start database, rerouted
incrementally, extracted and timed again in four scenes (``func/slow`` to
``test/fast``). Edits whose slack did not survive the reroute are backed
off, and every candidate that is not kept is written to the declined list
with a reason.

The inputs are never written. The delivered design is a new database, DEF,
netlist and SPEF, made by replaying the final list, so a later replay of the
list gives the same database. Protected objects are not edited (section 7).
Leakage is counted at the typical corner on standard cells only, because the
SRAM views carry no real power data. The `datasheet <spec.rst>`_ (reclaim:
post-route leakage recovery tool) is the authority on every setting, file
and rule.

2 Quick start on the reduced block
==================================

The reduced image pipeline is the block that CI runs, with the settings
``tests/cases/imgpipe_ci.toml``. OpenROAD, Yosys, KLayout and signoff must be
on the ``PATH``, OpenROAD-flow-scripts with its asap7 platform under
``FLOW_HOME``, ``/opt/signoff/sdc.tcl`` in place (the SDCs source it) and
cargo with rustc 1.85 or later. Where ``HOME`` is empty, a rustup cargo
needs ``RUSTUP_HOME`` set to the folder of an installed toolchain
(``.ci/run`` sets ``/root/.rustup`` where that answers, and otherwise
installs the Debian cargo). From the top of a clean clone the parts of
``make ci`` that build, run and judge reclaim are run as shown below.

.. code-block:: sh

   export FLOW_HOME=/opt/orfs/flow
   make ci-build        # the crate, into build/ci/target
   make ci-start        # build/ci/start, from the cache or the stock flow
   make ci-check        # reclaim check on the reduced start
   make ci-e2e          # reclaim run and report, into build/ci/run
   make ci-replay       # replay into build/ci/replay, databases compared
   make ci-protected    # protected wires against the start
   make ci-signoff      # signoff on the result against the start

The start is cached in ``/var/cache/alotau-pwr/ci-start`` under a hash of
every stock-flow input and tool version, and a miss builds it by ``make
start-ci`` and extracts its SPEF. The end-to-end part comes down to the
commands below, with the run folder cleared first because reclaim refuses an
output folder that is not empty. ``reclaim report`` checks that the run's
``summary.json`` reads and prints its ``summary.txt``, which is the whole
summary of section 8.1 with the setup noise allowance and the time by
phase. The sign-off part links ``build/ci/result/6_final.odb`` to the run's
``design.odb`` and runs ``signoff run signoff/imgpipe_ci.toml --only
timing,placement,routing,equiv,frozen`` on it against ``build/ci/start``.

.. code-block:: sh

   rm -rf build/ci/run
   build/ci/target/release/reclaim run tests/cases/imgpipe_ci.toml
   build/ci/target/release/reclaim report build/ci/run

``make ci`` runs the same parts beside the crate tests, the Tcl tests, the
reset-domain check of the test blocks' RTL (``make ci-rtl``) and the
planted faults, and ``.ci/run`` checks the tools before it calls it.
``CI_CORES`` (3) sets the cores of cargo, the crate tests and signoff, and
``CI_FLOW_CORES`` (4) those of the stock flow. The router takes its threads
from ``route.threads`` (6) in the settings instead, and twice that while a
round's no-edit reroute runs beside it (``run.round_noise``, section 4).
The targets that run reclaim (``ci-check``, ``ci-e2e`` and ``ci-replay``)
read another settings file when given ``CI_SETTINGS=FILE``. Paths in it
count from its own folder, and ``run.output`` must still name
``build/ci/run``, since the replay, the protected-wire check and sign-off
read the run from there.

The reduced block runs without ``reclaim noise``. ``imgpipe_ci.toml`` names
no ``guard.endpoint_noise``, so every endpoint has the common guards of
12 ps for setup and 5 ps for hold.

The figures of the end-to-end run vary by commit, with the passes and with
the ECO routes. Those of seven clean clones are listed in the table below,
by the tool's summary, with a dash where the record gives no figure. The
start held 28,862.4 nW at TT wherever the record gives it, the start
rebuilt for e8a5a9d 29,878.2 nW and that of 7933692 32,455.2 nW.

=======  ==========  ================  =========  =============  ==================================
Commit   Lines kept  TT leakage after  Reduction  Noise, setup   Record
                     (nW)                         and hold (ps)
=======  ==========  ================  =========  =============  ==================================
2619362  1,245       14,589.5          49.5%      10.262, 3.136  ``runs/2026-12-23-ci-2619362.md``
841e34f  1,251       -                 49.4%      10.256, 9.335  ``runs/2026-12-23-ci-841e34f.md``
d0846f8  1,267       14,472.2          49.9%      -              ``runs/2026-12-23-ci-d0846f8.md``
c8e7551  1,268       14,473.6          49.9%      -              ``runs/2026-12-24-ci-c8e7551.md``
3be1843  -           -                 51.1%      -              ``runs/2026-12-24-ci-3be1843.md``
e8a5a9d  1,237       15,647.2          47.6%      4.573, 3.415   ``runs/2026-12-25-ci-e8a5a9d.md``
7933692  1,007       21,070.8          35.1%      4.743, 2.788   ``runs/2026-12-25-ci-7933692.md``
=======  ==========  ================  =========  =============  ==================================

Every one of these runs passed with exit code 0, and signoff found a new
short and a new fanout pin in the result of e8a5a9d (README known issue
29). From 3be1843 on, the
reduced block's settings pad endpoints near their bar floor to 2.5 ps
(``guard.setup_pad``, section 5.2), which there took 8 endpoint and scene
pairs with 5 faster swaps adding 7.2 nW. The guards do not bound the noise.
At 841e34f the no-edit reroute moved hold slack by up to 9.335 ps against
the 5 ps hold guard. A final replay that passed is delivered even so,
because it was judged against the noise measured on its own nets
(datasheet, section 13.1), and the rerun of section 5.3 follows a
fall-back only. Guards for the next run can be raised in one of two ways
(section 5.2), each in a copy of the settings given as ``CI_SETTINGS``:

* ``guard.noise`` naming the run's ``noise.json``, which raises both common
  guards to its largest moves. The file is copied out of ``build/ci/run``
  first, because the next run clears that folder.
* ``guard.endpoint_noise`` naming the ``noise_endpoints.tsv`` that ``reclaim
  noise SETTINGS OUT`` writes for the start, which raises only the guards
  of the endpoints that the reroute moves far.

Higher guards leave the passes less slack to spend (section 9). CI does not
run the power check of signoff, so the reduced block has no signoff leakage
figure.

3 Preparing a block
===================

3.1 Inputs
----------

reclaim reads what the stock flow leaves after its final stage, and one SDC
per mode. The inputs are listed in the table below, each with the case in
which it is refused (exit code 2).

=============  ================================  ==============================================
Input          Made by                           Refused when
=============  ================================  ==============================================
database       the stock flow (``6_final.odb``)  a cell other than fill, tap or end-cap is
                                                 unplaced, or a net of two or more pins has no wire
netlist        written from it (``6_final.v``)   an instance, master or connection differs
SPEF           extraction, one file a corner     a loaded signal net, a unit or ``*DESIGN`` is
                                                 missing or wrong
cell Liberty   the kit, SS, FF, TT for R, L, SL  a master has no cell at a corner, or no leakage
macro Liberty  one file for all corners          a macro has none
SDC            one a mode, derates included      the timer rejects a command or an object
=============  ================================  ==============================================

The project extracts with ``scripts/ci/extract.tcl``, as shown below. The
asap7 rules hold one corner, so the script writes ``slow.spef`` from rules
index 0 and copies it to ``fast.spef``. The same rules file is named in
``extract.rules``, so the start and every ECO round are extracted alike.
``make spef-full`` and ``scripts/ci/cached_start.sh`` run it for the two
image pipeline blocks.

.. code-block:: sh

   RECLAIM_ODB=6_final.odb RECLAIM_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
     RECLAIM_OUT=spef openroad -no_splash -exit scripts/ci/extract.tcl

3.2 Constraints
---------------

The stock flow takes one merged SDC for both modes, while reclaim and
signoff take one SDC a mode (in the image pipeline ``func.sdc`` holds
``test_mode`` at 0 by case analysis and ``test.sdc`` at 1). Every scene must
set early and late derates on cells and nets of at least ``derate.cell`` and
``derate.net``, and at least ``derate.macro`` on every macro, or the run
stops with exit code 3. The settings give a derate as its distance from 1,
the early factor's below 1 and the late factor's above it. The image
pipeline SDCs set 0.95 and 1.05 on cells and nets, which ``derate.cell`` and
``derate.net`` of 0.05 require, and 0.90 and 1.10 on
``*/fakeram7_256x32``, which ``derate.macro`` of 0.10 requires.

3.3 Marks and physical cells
----------------------------

Objects to be left alone are marked dont_touch in the database or named by
the ``protect.instances`` and ``protect.nets`` patterns. The clock muxes of
the image pipeline are marked on the database by the floorplan script,
lifted for clock-tree synthesis and set again after it, because the tree
builder cannot buffer through dont_touch instances.

Filler and decap masters are named in ``library.fill`` and tap masters in
``library.tap``. Filler around a new or resized cell is removed for
legalization and placed again with the prefix ``RECLAIM_FILL_``. Taps are
never edited. ``protect.dont_use`` should repeat the dont_use list of the
stock flow, so that reclaim chooses no master that the flow would not.

4 Settings
==========

A run is described by one TOML file. Paths count from the folder that holds
it, ``$NAME`` is taken from the environment, a list of paths may use
wildcards, and an unknown key is an error that names its line. No path
handed to OpenROAD may hold a blank or a Tcl special character. The full
table of keys, units and defaults is section 2 of the `datasheet
<spec.rst>`__. The settings of the full-size image pipeline,
``flow/imgpipe/reclaim.toml``, serve as the worked example, and the keys
that a block owner sets are listed in the table below.

=========================  ===========================  ============================================
Key                        Example                      Note
=========================  ===========================  ============================================
design.odb, .netlist       ``.../base/6_final.odb``     the routed start, and ``6_final.v`` from it
corner.NAME.liberty        ``*VT_SS`` patterns          five a corner (slow, fast, typical), where
                                                        ``*VT`` takes the R, L and SL files
corner.slow.spef, .fast    ``.../spef/slow.spef``       from ``make spef-full``
macro.liberty              ``fakeram7_256x32.lib``      read at every corner
mode[].name, .sdc, .vars   ``func``, ``func.sdc``       ``clock_tree_built = 1`` lets the SDC budget
                                                        its ports on the built clock tree
derate.cell, .net, .macro  0.05, 0.05, 0.10             least derates that every scene must set
guard.setup, .hold         12 ps, 5 ps                  common guards (section 5.2)
guard.endpoint_noise       ``.../noise_endpoints.tsv``  from ``make noise-start-full``, not set
                                                        in CI, which keeps the common guards
guard.setup_pad            2.5 ps                       endpoints nearer their bar floor are padded
                                                        to it by faster swaps (section 5.2)
electrical.noise           ``.../noise.json``           the same ``reclaim noise`` run; its slew and
                                                        load noise set the spending margins
electrical.join_slew       0.35 (default)               slew of nets laid anew spends to limit / 1.35
protect.dont_use           the stock flow's list        as in ``scripts/start.sh``
library.fill, .tap         ``FILLER*``, ``TAPCELL*``    ``DECAP*`` is filler too
route.min_layer, .max      M2, M7                       signal layers of the ECO route
route.threads              12                           6 in CI, doubled while ``round_noise``
                                                        runs beside a round
extract.rules              ``rcx_patterns.rules``       the rules that made the start's SPEF
options.resize_floor       0.1 nW                       least TT leakage that a resize must save
run.rounds, .batch         1, 2,000                     most ECO rounds, most edits in a batch
run.round_noise            false                        ``true`` in CI, where the no-edit reroute
                                                        runs beside each round's ECO session
run.output                 ``build/imgpipe/reclaim``    must not exist, or be empty
run.timeout                14,400 s                     longest wait for one OpenROAD session
=========================  ===========================  ============================================

A Liberty file that a pattern matches is skipped when none of its masters
has a Vt suffix, which leaves out the ``_SRAM`` files of the kit. The resize floor
is there because a resize reroutes every net of its cell while a resize
within one Vt saves little. One round is enough at full size, because the
final replay and its repair add two more ECO routes. The four-hour timeout
follows the first full-size run, which stopped when round 1's ECO session
passed the one-hour default (``runs/2026-12-21-full-first-run.md``).

``run.round_noise`` reroutes each round's list with no edit beside the
round's ECO session where the memory allows (datasheet, section 17), so a
round that passes with the final list brings its own noise and no session
follows it. The two sessions route at the same time, each on
``route.threads``, so the router then uses twice that many threads (12 in
CI). The full-size settings leave it off.

5 Reroute noise and guards
==========================

5.1 Floors
----------

Rerouting moves slack on endpoints that no edit touched, so each endpoint has
two floors in each scene, fixed from the start. The bar floor is what the
requirements allow, and the spending floor lies above it by a guard. The
passes never take an endpoint below its spending floor, and back-off after a
reroute acts only below the bar floor (datasheet, section 13). Slew,
capacitance and fanout have ceilings formed in the same way. A hold endpoint
whose start slack lies between zero and its guard is padded up to the guard
before the first route.

5.2 Guards
----------

Every endpoint starts with the common guards ``guard.setup`` and
``guard.hold``. ``guard.noise`` can name the ``noise.json`` of an earlier
no-edit reroute, which raises both to its largest moves.
``guard.endpoint_noise`` names the ``noise_endpoints.tsv`` of ``reclaim
noise`` and raises each endpoint's guards in each scene to the size of its
move there, so that only endpoints that the reroute moves far get wide
guards.

An endpoint near its scene's WNS keeps its start slack as its spending
floor, so the passes take nothing from it, but the routed list can still
move it further than the no-edit reroute moves its scene, and then the run
fails its setup check. ``guard.setup_pad`` gives such endpoints a margin.
Before the first route, every endpoint less than the pad above its bar floor
is raised to it by Vt swaps to a faster flavor on its worst paths, and no
later step spends that margin (datasheet, section 13.5). The swaps add
leakage, which the summary reports under ``setup_pads`` with the endpoints
that did not reach the pad. Choose the pad from the falls that earlier runs
show for the endpoints near the WNS, and leave it at 0 where no run has
failed that way.

``reclaim noise SETTINGS OUT`` reroutes with no edit every routed,
unprotected signal net that joins two or more pins, which are all the nets
that a run may reroute, and writes ``noise.json`` and ``noise_endpoints.tsv``
to ``OUT``. It reads the settings without ``guard.endpoint_noise`` and
``electrical.noise``, so the files need not exist yet, but ``check``,
``run`` and ``replay`` refuse the settings until they do. The same
``noise.json``, named in ``electrical.noise``, sets the slew and load
margins of the passes from the start of a run, and pins of rebuilt trees
and joined nets keep their slew below the limit / 1.35, because the router
lays those nets anew (datasheet, section 13.2). ``make noise-start-full`` runs it for the full-size
block whenever the start, its SPEF, the settings or the Tcl scripts change.

5.3 Final judgement
-------------------

After the final replay the run reroutes the final list's nets with no edit
on another fresh copy of the start, extracts and times it, and writes
``noise.json`` and ``noise_endpoints.tsv`` to the run folder, as ``reclaim
replay --no-edits`` does. The final replay is judged against that reroute. A
scene's setup WNS may fall below the start's by as much as the no-edit
reroute moved it either way, and its TNS likewise. In a scene within both
allowances a setup endpoint below its bar floor is accepted when its fall is
no more than its own move, and it is listed in ``noise_accepted``. Hold and
electrical misses are never accepted. A replay that fails is repaired once,
and the run falls back if the repaired replay fails too (section 9).

``guards.below_noise`` in the summary gives the number of endpoints whose
move in the final no-edit reroute passed their guard by more than 0.01 ps,
and the largest excess. Where it is not zero and the run fell back, the
rounds are run once more from the start in ``rerun/`` with the guards raised
to the measured noise. A final replay that passed is delivered even so,
because it was judged with that noise. In the fifth full-size run the
no-edit reroute moved slack by up to 23.235 ps of setup and 11.735 ps of
hold against guards of 12 and 5 ps, and the repaired replay passed and was
delivered (``runs/2026-12-23-full-fifth-run.md``).

6 Commands and exit codes
=========================

The commands are listed in the table below. ``reclaim check`` is worth
running on a new block first, since it makes the input checks of a run and
times the start without any routing.

==============================================  ======================================================
Command                                         Does
==============================================  ======================================================
reclaim check SETTINGS                          checks every input and times the start
reclaim run SETTINGS                            the whole job, into ``run.output``
reclaim replay SETTINGS CHANGES OUT             applies a change list to a fresh start (section 10)
reclaim replay --no-edits SETTINGS CHANGES OUT  reroutes the list's nets with no edit, for the noise
reclaim noise SETTINGS OUT                      reroutes with no edit every net that a run may reroute
reclaim report FOLDER                           checks ``summary.json`` and prints ``summary.txt``
==============================================  ======================================================

The exit codes are listed in the table below with the files to read.

====  ===========================================  ========================================================
Code  Meaning                                      Where to look
====  ===========================================  ========================================================
0     success                                      ``summary.txt``
1     the final replay failed after its repair,    section 9
      and the last passing list was delivered
2     bad or unsupported input                     the message, which names the key and line, or the file
                                                   and first object, or the output folder that is not
                                                   empty
3     derates below the settings' derates          the message, which names scene, kind and value, and
                                                   the SDC is fixed rather than the settings lowered
4     an OpenROAD session failed or timed out,     ``logs/worker_MODE_CORNER.log``, and the ``eco.log``
      DRT-1231 after the last retry included       that the message names, with ``eco.N.log`` and
                                                   ``access_terms.txt`` of earlier tries beside it
5     a change list does not replay                the line number and field in the message (section 10)
====  ===========================================  ========================================================

Two messages differ from the table's wording. An output folder that is not
empty is named with its key and no line (``SETTINGS: run.output FOLDER
exists and is not empty``), and a replay's or ``reclaim noise``'s
``OUT`` as ``output folder OUT is not empty``. A change list that does not
replay gives its line number and names no log folder, because a refused
replay removes what it wrote, its logs included.

A refused command (code 2 or 3, or 5 for a replay) leaves no output folder,
or leaves it empty where it was given empty. ``reclaim check`` names the
temporary folder of its worker logs and keeps it when the check fails, so it
is the command to run for the worker logs behind a refused input.

7 Protected objects
===================

The objects below are never edited, and each is written once to the declined
list with the reason of its role.

===========================  ===========  ============================================================
Object                       Reason       Why
===========================  ===========  ============================================================
dont_touch instance or net   dont_touch   marked in the database or named by the ``protect`` patterns
clock network cell or net    clock        an edit in the tree shifts latency at many registers at once
net with a macro pin         macro_net    SRAM pins are left as the flow made them
buffer at a top-level port   port_buffer  sign-off wants a buffer at each switching port
tap, fill, tie, fixed cell   physical     no path to recover, or fixed by the floorplan
macro                        macro        not a standard cell
===========================  ===========  ============================================================

The driver of a macro net may still take a Vt swap, since a swap moves no
pin, and registers may take one too. The wires of protected nets, listed in
``protected_nets.txt``, are held as special wiring during every ECO route,
so the router neither moves nor reroutes them. Where a held segment was
drawn under a non-default rule, as the clock tree's trunks are, blockages
beside it keep other nets at the rule's spacing during the route, so a
reroute moves the clock latency far less. Held wires are compared with the
start after every round, and a changed protected wire fails the round.
``route.hold`` can hold every untouched wire (``all``) or none (``none``),
and both have known problems (README, known issues).

8 Reading the results
=====================

8.1 Summary
-----------

``summary.txt`` gives the status, rounds and guards, then before and after
the leakage by Vt flavor (macros apart), cell area, and each scene's setup
WNS and TNS, worst hold slack and violation counts. The edits by kind, the
declines by reason and the total time in own work, routing and extraction
follow. The run then adds each scene's setup allowance from the reroute
noise, the endpoints accepted as noise, the count of endpoints whose guards
were raised and ``guards.below_noise``, and last the time by phase.
``summary.json`` holds the same figures under the keys of section 11 of the
datasheet. ``reclaim report FOLDER`` checks that ``summary.json`` reads and
prints ``summary.txt`` as it stands, or a text made from the JSON, without
the allowance and the phase times, where the folder holds no
``summary.txt``. The rest of the run folder is described in section 12 of
the datasheet.

The summary's leakage is Liberty's state average at TT, while signoff weighs
each state by the bench's activity. At the full-size start the tool counts
211,643 nW where signoff counts 155,610.8 nW
(``runs/2026-12-23-full-fifth-run.md``), so the bars are taken from signoff
only.

8.2 Declined list
-----------------

``declined.tsv`` has a header line and the columns ``object``, ``option``
(the edit tried, ``-`` for a protected object), ``reason``, ``scene`` and
``detail``, which gives the endpoint, slack and floor of a floor miss. A
rebuilt tree is one row with its driver pin as object and ``rebuild_tree``
as option. A ``reroute_floor`` row is an edit that would reroute a net in
the fan-in cone of a setup endpoint whose start slack lies within its guard
of its bar floor (datasheet, sections 8 and 13.4). Its scene is that of the
endpoint, and its detail names the net and the endpoint. Swaps are never
declined for this reason, because a swap reroutes no net. The reasons fall
into the groups listed in the table below, and section 8 of the datasheet
defines each.

============  ===============================================  ==========================================
Group         Reasons                                          Read as
============  ===============================================  ==========================================
protected     dont_touch, clock, macro_net, port_buffer,       expected, one row an object
              physical, macro
no candidate  no_option, dont_use, resize_floor                nothing left to offer the cell
passes        setup_floor, reroute_floor, hold_floor, slew,    a floor or ceiling was in the way, by the
              cap, fanout, area, unannotated                   estimate or by the timer
back-off      backoff_setup, backoff_hold, backoff_electric,   kept by the passes, reverted after a
              backoff_route, dependency                        reroute
fall-back     final_replay                                     dropped when the run fell back
============  ===============================================  ==========================================

The first pass of the fourth full-size run declined 53,566 objects as
physical, 26,703 for setup_floor, 21,600 for no_option, 13,304 for dont_use,
446 for hold_floor and 177 for slew, with 1,332 clock, 665 macro_net and 106
port_buffer rows (``runs/2026-12-22-full-fourth-run.md``). The counts are
printed by ``awk -F '\t' 'NR > 1 { print $3 }' declined.tsv | sort | uniq -c``.

8.3 Bars
--------

Bars are made at full size only. Signoff judges the start, the result and
the run's no-edit reroute of the final list in a fresh process, and
``scripts/bars.py START_OUT RESULT_OUT NOISE_OUT`` turns the three folders
into a table. It needs signoff's power check of the start and the result
and the signoff timing of the no-edit reroute, which only the full-size
targets make. ``make signoff-start-full`` judges the start and ``make
bars-full`` the other two, writing ``build/signoff/imgpipe-bars.md``. The
rows are listed below.

=========================  ======================================  =========================================
Row                        Signoff file                            Met when
=========================  ======================================  =========================================
standard-cell leakage, TT  ``power/instances.tsv``, macros out     at least 20% below the start
setup WNS, TNS per scene   ``timing/MODE/CORNER/sta.tsv``          no lower than the start by more than the
                                                                   no-edit reroute moved it
hold per endpoint, scene   the same                                no endpoint below 0 that was not below
                                                                   0 at the start
slew, capacitance, fanout  electrical items of ``report.json``     no more pins over the limit
cell area                  ``report.json`` figures                 no larger than the start's
every sign-off check       ``report.json`` verdicts                pass, or open with its row in
                                                                   ``signoff/pending``
=========================  ======================================  =========================================

A check that the result's sign-off found not applicable fails where the
start's sign-off judged it, and always for frozen, equiv, placement,
routing, drc, lvs, clocks, electrical and slack. Slew, capacitance and
fanout each need a limit item in all four scenes. ``bars.py`` prints the
whole table and then exits 0 only when every row is met, 1 on a missed row
or a failed check that ``signoff/pending`` does not hold (``--pending``
names another list, and a row without a reason holds nothing), and 2 when a
check or limit item that it needs is missing, marking those rows "not
judged". A folder or file that is missing or cannot be parsed stops it at
once with exit 2 and no table. The sign-off targets of the start, the baseline and
the result stop ``make`` on a verdict of FAIL, so the start's own failures,
such as its slew pins, stand in ``signoff/pending`` with their reason.

The eleventh full-size run met every bar, with standard-cell leakage at TT
cut from 155,610.8 to 86,583.6 nW (44.4%), setup WNS above the start's in
every scene, 99.1 um2 less cell area and 1 of the start's 4 slew pins left
(``runs/2026-12-24-full-eleventh-run.md``).

The reduced block has no bars target. There ``make ci-signoff`` judges the
result with timing, placement, routing, equiv and frozen, and prints two
tables: each check's verdict at the start and for the result, and every
failed item of the result with its state at the start. The leakage is read
from the tool's summary (section 8.1), since CI runs no power check, and
the setup allowance from the summary's noise allowance.

9 When a run falls back
=======================

Exit code 1 means that the final replay and its one repair both missed a bar
floor. The run delivered the last list whose round passed, the empty list
(the start itself) at worst, declined the dropped edits with reason
``final_replay`` and named the endpoints that forced it back. ``status`` in
``summary.json`` is then ``fell_back``. The failed replay is in ``final/``,
the repair's back-off and replay in ``repair/``, and the replay of the
delivered list, where one was needed, in ``fallback/``. Where
``guards.below_noise`` is not zero the tool has already made the run again
in ``rerun/``.

Higher guards make the passes spend less slack, and ``guard.noise`` can name
the ``noise.json`` of the run to set them no smaller than the measured noise.
In the fourth run guards raised to the noise left the passes 4,352 lines
against 8,580 (``runs/2026-12-22-full-fourth-run.md``). A repair that runs
out of memory is the process that the kernel kills, since it runs with the
highest out-of-memory score, and its round keeps the unrepaired route.

10 Replaying a change list
==========================

``reclaim replay SETTINGS CHANGES OUT`` applies a delivered list to the start
named by ``design.odb`` and writes ``design.odb``, ``design.def``,
``design.v``, one SPEF per corner, ``drc.rpt``, ``route.rpt`` and
``eco.tsv`` into ``OUT``, through the ECO session of a round.

Before it writes anything the replay checks the list's format, the
fingerprint in its header (a SHA-256 of a canonical dump of instances,
masters, placements, connections, dont_touch marks and signal wires), the
database units and every line's expected state against the list as applied
so far. At the first mismatch it stops with exit code 5 and the line number,
and leaves no output. A start that was rerouted or newly marked dont_touch
fails the fingerprint. The settings hash in the header is not compared.

The replay does not time or judge its result. It reports its markers and
protected wires (``reclaim: replayed 11863 lines: 185 DRC markers, 0
protected nets changed`` in ``runs/2026-12-21-full-first-run.md``), and the
result is judged by signoff as in section 8.3. The list of the fifth run,
replayed on a fresh start, gave a database identical to the delivered one
by canonical dump, 335,147 lines (``runs/2026-12-23-full-fifth-run.md``).

To take the replayed design into the finish stage of the stock flow, the
project copies ``design.odb`` over the filled database of the flow, with the
SDC of the start, and runs the final report and GDS merge of the flow on it
(``scripts/result.sh``).

11 Machine size and run time
============================

The eleventh full-size run (107,602 instances) delivered its result in 2
hours 47 minutes with twelve router threads and nothing else heavy on the
machine (``runs/2026-12-24-full-eleventh-run.md``). Its phases are listed in
the table below.

====================================================  ==========
Phase                                                 Time (s)
====================================================  ==========
passes                                                1,292
round 1 with its repair passes and the start's count  4,298
final replay and its no-edit reroute                  4,342
====================================================  ==========

The fifth run, on a machine shared with a CI run, took 2 hours 44 minutes
(``runs/2026-12-23-full-fifth-run.md``). The stock flow rebuilt the start
in 2,969 s on ten cores (``runs/2026-12-22-full-third-run.md``). The fourth
run shared a 15-core machine (``runs/2026-12-22-ci-repair.md``), and a
repair's route in it grew past 30 GB and was killed
(``runs/2026-12-22-full-fourth-run.md``), so that route now stops after six
iterations. The datasheet (section 17) puts an ECO
session at about 14 GB after its route at 45,000 cells and its repair at as
much again. A repair session of one net took about 16 GB at full size
(``runs/2026-12-24-full-tenth-run.md``), a marker repair needs about 15 GB
beside a 13 GB timing session (``runs/2026-12-23-full-eighth-run.md``), and
each latch-up process of the whole-die DRC kept about 10 GB resident
(``runs/2026-12-24-drc-die.md``). No record gives the memory of the
machine.

The times of CI on clean clones of 2619362 are listed in the table below.
They were measured on a 15-core machine, with ``CI_CORES`` at 3 for each
part and ``route.threads`` at 6, before ``run.round_noise`` was set in CI.
The first figure of each pair shared the machine
with the passes of the fifth full-size run, and the second ran alone. The
reduced start, where the cache misses, is built on four cores.

=========================  ============  ==================================
Part                       Time (s)      Record
=========================  ============  ==================================
end-to-end run             872, 1,052    ``runs/2026-12-23-ci-2619362.md``
replay                     398, 597      ``runs/2026-12-23-ci-2619362.md``
whole ``make ci``          1,272, 1,653  ``runs/2026-12-23-ci-2619362.md``
reduced start, cold cache  691           ``runs/2026-12-22-ci-eb5d4a6.md``
reduced start, cold cache  765           ``runs/2026-12-22-ci-repair.md``
=========================  ============  ==================================

12 Known limits
===============

The README's known issues list the open items with their reasons. Those that
a block owner meets first are these:

* A full-size run takes close to three hours, mostly in ECO routes over the
  whole die, and DRT-1231 costs a fresh session each time it stops a route.
* The router keeps no corner or end-of-line spacing to held vias, so markers
  beside protected wires need the repair session. A net that the repair
  lays anew can meet another held wire, so the repair runs again where
  markers are left, up to ``route.repair_passes`` passes (2 by default), each
  a further whole-die route of 10 to 21 minutes at full size. Markers
  between two unprotected nets are not repaired.
* Pins that violated slew at the start may drift by the margin after the
  reroute, which the bar allows.
* The tree programme never chooses inverter pairs and misses a limit in a
  few small trees, which the batch check in the timer catches.
