.. ===========================================================================
.. spec.rst : reclaim datasheet
.. ===========================================================================

=========================================
reclaim: post-route leakage recovery tool
=========================================

1 Design
========

reclaim runs on a block that the stock flow has placed, routed and
extracted. It removes standard-cell leakage that the block no longer needs:
SLVT and LVT cells with slack to spare, oversized drivers, repeaters that the
estimated parasitics asked for and hold cells sized for a pessimistic corner.
It writes an ordered change list, applies it to a copy of the start database,
reroutes the touched nets, extracts again, times every mode at every corner
and backs off the edits whose slack did not survive the reroute. Every
candidate that is not kept is written to the declined list with a reason.

The decisions are made by a Rust program (``reclaim``). OpenROAD serves as
timer, database, legalizer, router and extractor, driven by the Tcl scripts
in ``tcl/``. The tool knows no block by name, never writes its input files
and stops with a clear message, before any output is written, on bad or
unsupported input.

Units in every file that the tool reads or writes are picoseconds (ps),
femtofarads (fF), nanowatts (nW), micrometres (um) and square micrometres
(um2), unless a field says database units (DBU).

2 Settings
==========

A run is described by one TOML file. Relative paths count from the folder
that holds the settings file. ``$NAME`` and ``${NAME}`` in a path are
replaced from the environment, and an unset variable is an error. A path
field that holds a list may use ``*`` and ``?`` wildcards, and a pattern
that matches no file is an error. An unknown key is an error.

The keys are listed in the table below.

======================  ========  ============  ==========================================================
Key                     Unit      Default       Meaning
======================  ========  ============  ==========================================================
design.odb              path      (required)    routed start database
design.netlist          path      (required)    Verilog netlist written from that database
design.top              name      from the db   top module name
corner.slow.liberty     paths     (required)    SS Liberty of every flavor in use
corner.slow.spef        path      (required)    SPEF extracted for the slow corner
corner.fast.liberty     paths     (required)    FF Liberty of every flavor in use
corner.fast.spef        path      (required)    SPEF extracted for the fast corner
corner.typical.liberty  paths     (required)    TT Liberty, used for leakage only
macro.liberty           paths     []            one Liberty per macro, read at every corner
mode[].name             name      (required)    mode name (``func``, ``test``)
mode[].sdc              path      (required)    SDC of the mode, derates included
mode[].vars             table     {}            Tcl variables set globally before the mode's SDC is read
derate.cell             fraction  0.05          least early and late cell derate each scene must set
derate.net              fraction  0.05          least early and late net derate each scene must set
derate.macro            fraction  0.10          least derate on every macro instance
guard.setup             ps        10            setup guard, raised to the measured reroute noise
guard.hold              ps        5             hold guard, raised to the measured reroute noise
guard.noise             path      ""            noise.json of a ``replay --no-edits`` run; raises both guards
guard.endpoint_noise    path      ""            noise_endpoints.tsv of a no-edit reroute; raises each endpoint's guards
guard.setup_pad         ps        0             least setup margin over the bar floor, reached by faster swaps before the first route (section 13.5)
electrical.noise        path      ""            noise.json of a no-edit reroute; its slew and load noise set the spending margins (section 13.2)
electrical.join_slew    fraction  0.35          relative slew noise of a net laid anew by a removal or a tree (section 13.2)
protect.instances       patterns  []            instance names kept as dont_touch
protect.nets            patterns  []            net names kept as dont_touch
protect.dont_use        patterns  []            masters never chosen
library.vt_suffix       table     see below     master name suffix of each Vt flavor
library.fill            patterns  (required)    filler masters, placed again after legalization
library.tap             patterns  (required)    tap and end-cap masters
route.min_layer         layer     M2            lowest signal routing layer
route.max_layer         layer     M7            highest signal routing layer
route.threads           count     nproc         threads of the detailed router and of the tree programme
route.clock_min_layer   layer     min_layer     lowest clock routing layer
route.adjustment        fraction  0             global-route capacity reduction on the signal layers
route.hold              mode      protected     wires held in the ECO route: ``protected``, ``all`` or ``none``
route.fill_window       um        3             filler cleared to each side of a new or resized cell
route.retries           count     3             fresh ECO sessions after a detailed route stopped by DRT-1231
route.repair_passes     count     2             repair passes at most after the check of a route, 0 for none (section 7.4)
extract.rules           path      (required)    OpenRCX rules file for ``extract_parasitics``
extract.corner.slow     index     0             rules corner used for the slow SPEF
extract.corner.fast     index     0             rules corner used for the fast SPEF
run.rounds              count     3             most ECO rounds
run.output              path      (required)    output folder; must not exist, or be empty
run.batch               count     200           most edits timed in one verification batch
run.trees               flag      true          rebuild buffer trees (section 14.1)
run.round_noise         flag      false         reroute each round's list with no edit beside its ECO session (section 17)
options.resize_floor    nW        0             least TT leakage a resize must save (section 14.3)
run.openroad            path      openroad      OpenROAD executable
run.timeout             s         3600          longest wait for any one OpenROAD session
======================  ========  ============  ==========================================================

The default ``library.vt_suffix`` is ``{ R = "_R", L = "_L", SL = "_SL" }``
and maps the ASAP7 master names (``INVx2_ASAP7_75t_SL``). A master whose
name ends in none of the suffixes has no Vt flavor and is never swapped.

A link and its target count as one Liberty file. A file that a pattern
matches is skipped, and reported, when none of its masters ends in a Vt
suffix, so ``asap7sc7p5t_*_SS_nldm_2*.lib*`` leaves out the ASAP7
``_SRAM`` files. A file named without a wildcard is always read.
``run.openroad`` without a slash is looked up on the ``PATH``. The paths
handed to the workers (database, Liberty, SPEF, SDC and output) must hold
no blank and no Tcl special character, because the workers receive them
as Tcl lists.

With ``run.trees = false`` the first recovery step removes repeaters
singly or as whole chains instead of rebuilding trees (section 14).

The derates are fractions of at least 0 and below 1. ``run.batch`` and
``run.rounds`` are at least 1, ``run.timeout`` is above 0, and the guards,
``route.retries``, ``route.repair_passes`` and ``options.resize_floor`` are
not negative, and ``electrical.join_slew`` lies from 0 to 1. A ``guard.noise`` or
``electrical.noise`` file must read as a noise file and a
``guard.endpoint_noise`` file as an endpoint noise file (section 11).
``reclaim noise`` writes the files that ``guard.endpoint_noise`` and
``electrical.noise`` name, so it reads its settings without those two keys. Every error in the settings names the key and its line in
the file. A missing key is named with the line of its table, where the
file has that table. Line numbers in every message of the tool count the
physical lines of the file, comments and blank lines included.

3 Scenes and timing
===================

A scene is one mode at one corner. Two modes and the two timed corners
give four scenes, named ``MODE/CORNER`` (``func/slow``, ``test/fast``).
Each scene is timed by its own OpenROAD process, a worker, which loads the
database, its corner's Liberty and SPEF and its mode's SDC, with clocks
propagated. Corners are never mixed in one session.

Before anything else each worker reports the derates that its SDC set. The
run stops with exit code 3 unless every scene sets early and late derates on
cells and on nets of at least ``derate.cell`` and ``derate.net``, and a
derate of at least ``derate.macro`` on every macro instance.

Leakage is counted at the typical corner from the TT Liberty, on standard
cells only, as the state average. Macro leakage is reported apart and never
counted. A master's leakage is its ``cell_leakage_power``, or else the sum
of its ``leakage_power`` groups without a ``when`` condition (the state
average in the ASAP7 files, 102 pW for INVx2 in R, where the single states
lie between 98 and 107 pW), or else the mean over its conditions.

4 Worker protocol
=================

A worker is ``openroad -no_splash -exit tcl/worker.tcl`` with its scene
given in environment variables. It reads one request a line on standard
input and answers each with exactly one line on standard output that begins
with ``@@``. Every other line, on standard output or standard error, is log
text and is copied to ``RECLAIM_DIR/logs/worker_MODE_CORNER.log``. Bulk data
goes through files in the run folder, named in the request.

The environment of a worker is listed in the table below.

===================  ===================================================================
Variable             Value
===================  ===================================================================
RECLAIM_SCENE        scene name (``func/slow``)
RECLAIM_ODB          ``design.odb``
RECLAIM_LIBS         the corner's Liberty files, then ``macro.liberty``, as a Tcl list
RECLAIM_SPEF         the corner's SPEF
RECLAIM_SDC          the mode's SDC
RECLAIM_DIR          the run folder
RECLAIM_SCRIPTS      the folder of ``worker.tcl``
RECLAIM_THREADS      timer threads (optional)
===================  ===================================================================

Requests and replies have the form below. ``ID`` is a whole number that
rises from 1 over the session, and a reply with another ``ID`` than its
request's is a failed session.

.. code-block:: text

   ID COMMAND ARG ...
   @@ ID ok TEXT
   @@ ID err MESSAGE

The commands are listed in the table below.

==================  ======================  ==========================================================
Command             Arguments               Does
==================  ======================  ==========================================================
ready               (none)                  replies ``ok SCENE`` once the scene is loaded and timed
derates             FILE                    writes the derate table (section 5.4)
dump_design         DIR                     writes the design dump (section 5.1)
dump_timing         FILE                    writes per-pin timing (section 5.2)
dump_pins           FILE LIST               writes per-pin timing of the pins in LIST (section 5.2)
endpoints           FILE                    writes endpoint slacks only (section 5.3)
apply               FILE                    applies a change list body (section 7) in memory
annotate            FILE                    reads a partial SPEF for the named nets
restore             FILE                    reads the named nets (one a line) again from the scene's SPEF
revert              FILE                    applies the inverse of a change list body, last line first
unannotated         FILE                    writes the loaded nets that carry no parasitics, one a line
quit                (none)                  replies ``ok`` and exits
==================  ======================  ==========================================================

An edit that fails in a worker is answered with ``err`` and leaves that
worker's database as it was before the request. A worker that exits, or
gives no reply within ``run.timeout``, stops the run with exit code 4.

The ``TEXT`` of an ``ok`` reply is the scene name for ``ready``, the number
of rows written for ``derates``, ``dump_timing``, ``dump_pins``,
``endpoints`` and ``unannotated``, the number of instances for
``dump_design``, the number of edit lines for ``apply`` and ``revert``, the
number of nets for ``restore`` and the file size in bytes for ``annotate``. A scene that does
not load is answered with ``err`` to ``ready`` and to every later request.

``apply`` and ``revert`` read a change list with or without its header,
check every line against the state that the lines before it leave (section
7) and edit nothing unless all pass. Swaps and resizes go through
``dbInst::swapMaster``, which the timer follows incrementally. Removed and
inserted buffers are edited through the database with exactly the listed
names. ``revert`` applies the inverse of each line, last line first, and
takes the moved loads of a ``remove_buffer`` and the former place of a
``resize`` from the worker's record of the ``apply`` that made them, so a
list is reverted only in a worker that applied it.

A structural edit leaves the nets whose pins changed without parasitics,
and a reverted one does the same. ``annotate FILE`` reads a SPEF that holds
only the touched nets, in the start SPEF's units and name spelling, with or
without a name map. The timer keeps the annotation of every net that the
file does not name (checked on OpenROAD 26Q2: a partial SPEF changed only
its own nets' delays and the unannotated count stayed the same).
``restore FILE`` copies the named nets' sections out of ``RECLAIM_SPEF``
and reads them in the same way, which returns a net whose pins are those of
the start to its extracted parasitics. ``unannotated`` lists every net with
at least one load whose driver the timer reports as unannotated or
partially annotated (``report_parasitic_annotation``). Outputs without a
load are left out.

OpenSTA has no query for derates, so ``derates`` writes the scene's
constraints with ``write_sdc`` and reads back its ``set_timing_derate``
lines.

5 Dumps
=======

Every dump is a tab-separated text file whose first line names its
columns. Boolean fields are ``0`` or ``1``. A missing value is ``-``. A
row that does not read, a missing or unknown column and a repeated name
stop the tool with the file and line. Names are the database's own, with
its backslash escapes (``u_core\/n\[3\]``), so ``INST/PIN`` splits at
its last slash.

5.1 Design dump
---------------

``dump_design DIR`` writes four files.

``DIR/instances.tsv``:

===========  ==============================================================
Column       Meaning
===========  ==============================================================
name         instance name
master       master name
x, y         placement location in DBU (lower-left corner, as in DEF)
orient       orientation (R0, MX, MY, R180, ...)
status       PLACED, FIRM, LOCKED, FIXED, COVER or NONE (NONE also
             stands for UNPLACED and SUGGESTED)
dont_touch   1 if marked dont_touch in the database
class        CORE, BLOCK, TAP, FILL, TIE, PAD, ENDCAP or OTHER (from LEF)
width        master width in DBU
height       master height in DBU
===========  ==============================================================

``DIR/pins.tsv`` has one row for each signal pin of an instance and each
top-level port that is connected: ``inst`` (``-`` for a port), ``pin`` (the
port name for a port), ``net``, ``dir`` (``in``, ``out``, ``inout``) and
``clock`` (1 where the timer marks the pin as part of a clock network in
the worker's mode). Power and ground pins are left out. The tool asks one
worker of each mode for the dump and marks a pin as clock where any mode
does.

``DIR/nets.tsv``: ``name``, ``sigtype`` (SIGNAL, CLOCK, POWER, GROUND,
...), ``dont_touch``, ``special`` (1 for special nets), ``wire_dbu``
(routed wire length), ``vias`` and ``has_port``.

``DIR/header.tsv`` holds ``key`` and ``value`` rows: ``top``, ``dbu``
(database units per micrometre), ``die`` and ``core`` (four DBU numbers
each, separated by blanks), ``site_width`` and ``row_height`` (``-`` in a
block without rows).

The netlist of ``design.netlist`` must be the same design: every instance
with its master and every connection, nets matched by the pins they join.
Fill, tap and end-cap cells may be missing from it, and a pin tied to a
constant in the netlist must be on a ground or power net. Any other
difference stops the tool with exit code 2 and a message that begins with
``netlist is stale:``.

5.2 Timing dump
---------------

``dump_timing FILE`` writes one row for each instance pin and port that the
timer sees. Columns: ``pin`` (``INST/PIN`` or the port name),
``setup_slack`` and ``hold_slack`` (worst over rise and fall and over all
clocks, ``-`` where unconstrained), ``arrival_max``, ``arrival_min``,
``slew_max`` (worst transition), ``cap`` (total load on an output pin,
``-`` on inputs), ``max_slew`` and ``max_cap`` (the limits that apply,
``-`` where none), ``fanout`` and ``max_fanout``.

``arrival_max`` is the later of the rise and fall arrivals and
``arrival_min`` the earlier. On a clock pin they include the falling edge.
``cap`` and ``fanout`` are given on driving pins only: the net's pin and
wire capacitance, and the number of its instance inputs and output ports.
The limits are those of the timer's own slew, capacitance and fanout
checks, so Liberty attributes, library defaults and SDC limits all count.
OpenSTA prints a figure of exactly -1 as blanks, as the slack of a driver
one load past its fanout limit, so a row of these checks is read from its
pin and limit, and a row that does not read fails the request. Times carry
three decimals and capacitances four.

``dump_pins FILE LIST`` writes the same columns for part of the design.
``LIST`` holds one object a line, ``pin NAME`` or ``net NAME``, with names
as in the dumps. A net stands for every instance pin and port that it has
in the worker at the time of the request, so the pins of an inserted buffer
can be asked for by its nets. A name that the timer does not know, such as
a pin of a removed buffer, gives no row, and a pin asked for twice gives one.
The limits come from the timer's checks of the nets of the listed pins only
and are the same as those of ``dump_timing``, since both read the same
checks.

5.3 Endpoint dump
-----------------

``endpoints FILE`` writes one row for each timing endpoint: ``pin``,
``setup_slack``, ``hold_slack``, and ``clock`` (the capturing clock of the
endpoint's worst setup path, ``-`` where no path ends there). Recovery,
removal and clock-gating checks count as setup and hold.

5.4 Derate table
----------------

``derates FILE`` writes rows ``object``, ``kind`` (``cell``, ``net``),
``early`` and ``late`` as fractions (0.05 for a 5% derate). The object is
``*`` for the global derate and an instance name for an instance derate.

A fraction is 1 minus the early factor, or the late factor minus 1, and is
the smallest over rise and fall and over clock and data paths, an unset
combination counting as 0. Every macro (class BLOCK) gets a ``cell`` row,
as does any other instance with a derate of its own. Its factors are taken
combination by combination from the instance, else from its library cell,
else from the global setting, as the timer takes them.

6 Protected objects
===================

The objects below are never edited and are not candidates. Each is written
to the declined list once, with the reason code of its role.

=============================  =================  ======================================================
Object                         Reason code        How it is found
=============================  =================  ======================================================
dont_touch instance or net     dont_touch         database mark, or ``protect.instances``/``protect.nets``
clock network cell or net      clock              the timer's clock network in any scene
net with a macro pin           macro_net          any pin of a BLOCK instance on the net
buffer at a top-level port     port_buffer        its input or output net has a port
tap, fill, tie, fixed cell     physical           LEF class, or status FIXED
macro                          macro              LEF class BLOCK
=============================  =================  ======================================================

The driver of a macro net may still take a Vt swap, since a swap moves no
pin. Registers may take a Vt swap. A master matching ``protect.dont_use``
is never chosen.

7 Change list
=============

A change list is a tab-separated text file applied in order, one edit a
line. Lines that begin with ``#`` are comments, and blank lines are
ignored. The header lines come first.

.. code-block:: text

   reclaim-changes	1
   start	FINGERPRINT
   settings	HASH
   dbu	DBU

``FINGERPRINT`` is the SHA-256 of the canonical dump of the start database
(section 7.2) and ``HASH`` the SHA-256 of the settings file's bytes. A
fingerprint of ``-`` skips the check and is meant for hand-written test
lists only. A ``dbu`` other than the database's stops the replay. Line
numbers in messages count every physical line of the file, the header,
comments and blank lines included. The edit lines follow, each ``KIND
GROUP FIELD ...``. ``GROUP`` is 0 for an edit that stands alone, and the
same positive number on every line of one rebuilt buffer tree or one
removed repeater chain.

===============  ================================================================================
Kind             Fields after KIND and GROUP
===============  ================================================================================
swap             instance, old master, new master
resize           instance, old master, new master, x, y, orient
remove_buffer    instance, master, kept net, removed net
insert_buffer    new instance, master, x, y, orient, driving net, new net, moved loads
reroute          net
===============  ================================================================================

Moved loads are ``INST/PIN`` names (a port by its name) joined by commas.
A ``resize`` keeps the cell's origin unless x and y differ, in DBU.

Each line states the state it expects. ``swap`` and ``resize`` expect the
instance to have the old master, and the new master to have all of its
pins. A ``swap`` also expects the new master to differ from the old one
and to have its footprint. ``remove_buffer`` expects a buffer of that
master whose input is on the kept net and whose output is on the removed
net, and moves every load of the removed net onto the kept net, which
survives. The removed net must have no port. ``insert_buffer`` expects a
buffer master, the new instance and new net names to be free and every
moved load to be an instance input or an output port on the driving net.
No edit may touch a dont_touch instance or net. ``reroute`` expects the
net to exist and not to be dont_touch, since a reroute destroys the net's
wires. New instances and nets are created through the database with
exactly the names in the list.

7.1 Replay
----------

Replay reads the start database, checks the fingerprint, then checks every
line's expected state against the list as applied so far, before it writes
anything. At the first mismatch it stops with exit code 5 and names the line
number. The output is written under a temporary name and renamed into place
once the whole list has applied. A list written under other settings (its
``settings`` hash differs from the settings file's) replays, and the
difference is reported.

7.2 Fingerprint
---------------

The canonical dump is the design dump's instances (name, master, x, y,
orient, status, dont_touch), pins (instance, pin, net) and nets (name,
dont_touch, and for signal nets the routed wire as DEF-style segments),
each sorted by name, joined as text. Its SHA-256 is the fingerprint.

``tcl/canonical.tcl`` writes it, run as ``openroad -no_splash -exit
tcl/canonical.tcl`` with ``RECLAIM_ODB`` and ``RECLAIM_OUT`` set. Each line
is one of the three forms below, with tab-separated fields, and the lines
are sorted as byte strings and end in a line feed.

.. code-block:: text

   instance  NAME  MASTER  X  Y  ORIENT  STATUS  DONT_TOUCH
   pin       INST  PIN     NET                 (INST is - for a port)
   net       NAME  DONT_TOUCH  WIRE

Supply pins and ports are left out. ``WIRE`` is ``-`` for a supply net or
a net without a wire, and otherwise the decoded wire in one line, each path
as ``NEW LAYER TYPE`` followed by its points ``( X Y )`` or ``( X Y EXT )``,
via names, patches ``RECT ( DX0 DY0 DX1 DY1 )`` and ``TAPERRULE NAME``,
every coordinate written out in DBU. A path that branches from an earlier
point starts with that point. The dump of a 39,500-instance placed block
took 3.3 s, and decoding wires adds about 3 us an opcode (gcd: 18,650
opcodes in 61 ms).

7.3 Revert
----------

Reverting edits rebuilds the list from the start. The reverted lines go,
with every other line of their groups, since a group is kept or reverted
whole. The remaining lines are then applied in order to the start as it is
in memory, each with its expected state taken afresh: a ``remove_buffer``
takes the buffer's present master and the nets now on its input and
output, and an ``insert_buffer`` takes as driving net the one net that now
holds all of its moved loads. A ``swap`` or ``resize`` keeps its old master,
because another one means that the option it was verified as no longer
exists. A line whose expected state still fails is dropped with its group
and the reason ``dependency``, and the rebuild starts again, until every
remaining line applies. A line that names an object that a reverted line
created is dropped in this way.

A rebuilt list holds at most one ``swap`` or ``resize`` line for each
instance. A later standalone line on an instance that already has one is
folded into it where it stands: the line goes from the first old master to
the last new master, and it is a ``resize`` at the later place when either
line is a ``resize``. A ``swap`` followed by a ``resize`` of one cell
therefore becomes one ``resize``. Two swaps that bring a cell back to its
start master leave no line.

7.4 ECO session
---------------

Each round and the final replay run ``openroad -no_splash -exit
tcl/eco.tcl`` in a fresh process on a copy of the start database. The
session reads the database, checks the fingerprint and every line (section
7.1), and makes every swap whose instance no earlier resize, removal or
insertion names, two or more swaps of one cell included. The incremental
global router is started only then, and the remaining lines are applied
under it. When it ends, that router destroys the wire of every net on a
cell whose master changed while it ran, and a destroyed wire can no longer
be held, so a swap made under it would reroute the clock net of a
register. A swap changes nothing but a master and a Vt sibling has the same
pins, so the lines left meet exactly the state that they were checked
against. New and resized cells are legalized, filler is placed again, the
wires of the rerouted nets are destroyed, and the router runs incrementally
(global, then detailed) with the held wires in place. The outputs are
written under ``NAME.tmp`` and renamed once extraction and the report are
done. The session is set up by the environment listed in the table below.

=======================  ==================================================================
Variable                 Value
=======================  ==================================================================
RECLAIM_ODB              start database
RECLAIM_CHANGES          change list
RECLAIM_OUT              output folder, made if missing
RECLAIM_FILL             filler masters, blank-separated (``library.fill``)
RECLAIM_RULES            OpenRCX rules (``extract.rules``); no SPEF is written without it
RECLAIM_SPEF_CORNERS     corner names and rules indices, ``slow 0 fast 0`` by default
RECLAIM_MIN_LAYER        ``route.min_layer``
RECLAIM_MAX_LAYER        ``route.max_layer``
RECLAIM_CLOCK_MIN_LAYER  ``route.clock_min_layer``
RECLAIM_LAYER_ADJUST     ``route.adjustment`` (optional)
RECLAIM_HOLD             ``route.hold``
RECLAIM_FILL_WINDOW      ``route.fill_window``
RECLAIM_THREADS          ``route.threads``
RECLAIM_PROTECTED_NETS   file of further protected nets, one a line (optional)
RECLAIM_NO_EDITS         1 for a run with no edit (optional)
RECLAIM_LIBS             Liberty files, to check masters against them too (optional)
RECLAIM_ACCESS_TERMS     file of pins that lost their access point, one ``INST/PIN`` a line (optional)
RECLAIM_ACCESS_RETRY     the number of the session after DRT-1231 (optional)
RECLAIM_REPAIR_BLOAT     um by which held shapes beside a marker are widened in the repair
RECLAIM_REPAIR_PASSES    ``route.repair_passes``, 2 by default, 0 turns the repair off
RECLAIM_ROUTE_RETRIES    ``route.retries``, for the repair session's own retries after DRT-1231
RECLAIM_SCRIPTS          the folder of ``eco.tcl`` (optional)
=======================  ==================================================================

A new or resized cell is legalized with filler cleared from
``route.fill_window`` to each side of it and one row above and below.
Every other placed cell is LOCKED during ``detailed_placement`` and set
back to PLACED after it. Filler is placed again with the prefix
``RECLAIM_FILL_``.

The rerouted nets are the kept net of each removal, the driving and new
net of each insertion, every net of a resized or inserted cell, the nets
of the ``reroute`` lines, and the nets of a swapped cell whose new master
has other pin shapes or other obstructions on the routing and cut layers.
A net whose wire the incremental router destroyed although no line
reroutes it is routed as well and named in ``nets_ripped``. ASAP7's R, L
and SL siblings have the same pins and the same obstructions apart from
their implant layers (RVTN, LVTN, SLVTN), which the router ignores, so a
Vt swap reroutes nothing there and every protected wire on a swapped cell
stays held. On a library whose siblings differ, the nets of such a swap
are rerouted, and a protected net among them is reported as changed, which
fails the round (section 16). With ``RECLAIM_NO_EDITS`` set, the list is checked
but not applied, and the same nets are rerouted as far as they exist in
the start: both nets of a removal, the driving net of an insertion, the
nets of a resized cell and the ``reroute`` nets.

The protected nets are the nets of signal type CLOCK, the nets with a
macro pin, the dont_touch nets and those of ``RECLAIM_PROTECTED_NETS``, in
which the tool names the timer's clock network. With ``route.hold`` set to
``protected`` their wires are held, with ``all`` every signal net outside
the rerouted set is held, and with ``none`` nothing is. A held net's wire
is detached, its segments, vias and patches stand in as special wiring,
its guides are set aside and the net is marked special, so the detailed
router neither moves nor routes it. The wire and guides are put back after
the route, so a held wire is unchanged by construction. Every protected
net is compared with the start afterwards, whether held or not.

The router spaces other nets from special wiring by the layer's own
spacing, and it ignores the non-default rule of a held net. The clock tree
is routed under such a rule (ASAP7's ``CTS_NDR_*`` double the spacing on
every layer), so without a further step a rerouted net takes the track
beside a clock trunk that the start kept free. In the no-edit reroute of
every net of the full-size start, ``clknet_0_proc_clock`` gained 3.2 fF
(from 7.9 fF) this way, mostly from one net on the next track, and the
test-mode endpoints whose input delay is referenced to a register clock
lost 2.8 ps with it. Beside each held segment drawn under a non-default
rule, a routing blockage is therefore placed on both long sides of the
segment (across its direction of travel), as long as the segment and as
wide as the rule's spacing less the layer's, so a rerouted net keeps the
rule's spacing to it. Each blockage has the layer's minimum width as its
width for spacing, because a shape as wide as the segment and both strips
would take ASAP7's wide-metal spacing on M4 to M7 and keep other nets two
tracks away. The segments themselves, the segments drawn without a rule
(the tapers at the pins), vias and patches are held as drawn. The
blockages are removed with the held wiring after the route, so none
reaches the written database.

A pin that the detailed router finds without an access point (DRT-1231)
stops the route, often on a net that no line touched. A second
``detailed_route`` in the same process stops with DRT-0053, so the session
exits with code 3 instead. The error names the pin only in the router's
messages, so the tool reads every such pin from the session's log
(``eco.log`` in its output folder), keeps that log as ``eco.N.log`` and
runs the session again in a fresh process with the pins in
``RECLAIM_ACCESS_TERMS``. The file holds the pins of every earlier session
of the round, and the first session has none. That session reroutes the pins' nets as
well, and releases them where they would be held. This is repeated up to
``route.retries`` times, and a session that stops again with no new pin, or
after the last retry, fails the run with exit code 4. A pin of that file
that names no connected pin fails the session with exit code 1.

The router cannot move a held wire or a placed pin, and it does not report
a pin shape of a new or resized cell that the legalizer put under a held
wire of another net (ASAP7's XNOR2x1 has its A pin on M2, for example). Such
overlaps are avoided where there is room: before filler is placed again,
each legalized cell with a signal pin on a wire that will be held is moved
to the nearest free sites, in its own row or the rows next to it and within
``route.fill_window``, where no pin touches such a wire. Candidates are
tried in a fixed order, so a replay moves the same cells to the same places.
Overlaps that remain are listed as ``blocked_pins`` before the route. The router also
misses corner and end-of-line spacing between its own patches and the vias
of held wires. The delivered database is therefore checked again after the
held wires are put back (below), and its markers, not the router's, are the
session's violations.

A new, resized or swapped instance has no valid pin access, and the router
crashes writing access points back when it meets one. Each such instance
takes the pin access index and preferred access points of an unchanged
instance of its access class (master, orientation and the origin's offset
to the preferred tracks of its pin layers and the layer above), and the
router runs with ``-no_pin_access``. A swapped cell keeps its wires and
guides, so it takes the access point at the place of its old one, which
some unchanged instance of the class must use. Where an instance has no
such peer, or has a pin on a net with a non-default rule, the stored pin
access of every instance is cleared and the router computes it afresh.

The check runs ``drt::check_drc`` over the whole die in a fresh OpenROAD
session on the written database, with ``RECLAIM_THREADS`` threads. The
checker reports false markers where a tile's edge parts a via from its
wire, so it runs twice, with the global-route cells set to tiles of 63 and
79 rows, and a marker is kept only when the other pass has one of the same
type, layer and sources that touches it. A check that exits, leaves no
report, or whose report holds an unread line or another number of markers
than the checker counted, fails the session with exit code 1.

The start's markers come from the same check, run once a run on the start
database as it is, with no edit and no route, when a routed list first shows
a marker (``start/drc/``). A marker of a routed list is the start's where
the start has a marker of the same type, layer and sources that touches it.
Every other marker is new, whatever the number of the start's markers. A
start that sign-off passes has no marker, so every marker of a routed list
is then new.

A marker between a protected net and another net is repaired in a fresh
OpenROAD session (``tcl/repair.tcl``) on the written database, since a
second ``detailed_route`` in the session stops with DRT-0053. It holds the
protected wires as before, destroys the wires of the other nets of those
markers, and blocks the held shapes of each marker's protected nets on the
marker's layer within 0.1 um of it, each widened by
``RECLAIM_REPAIR_BLOAT`` (0.04 um by default, 0 turns the repair off), for
the detailed route, which stops after its sixth iteration
(``-droute_end_iter 5``). The blockages are then removed and the repaired
database is checked as above. It is taken, with its netlist, DEF and SPEF,
only where its protected wires are unchanged and it has fewer markers than
the route it repairs. A repair session that fails leaves the route as it
was.

A net that the repair lays anew can pass another held wire and make a
marker there. Where a taken repair still has markers between a protected
net and another net, the repair runs again on the taken database, up to
``route.repair_passes`` passes in all (``RECLAIM_REPAIR_PASSES``, 2 by
default, 0 turns the repair off). The plan of a later pass holds its own
markers and each marker given to an earlier pass that names one of their
other nets, with its other nets cut to those shared. Only the nets of the
pass's own markers are routed again, and they keep clear of the held
shapes that they met before. Each pass is checked and taken or refused as
the first is. The passes end at the limit, at a pass that is refused or
fails, or where no such marker is left, and the last taken pass is
delivered. A later pass that fails or whose check cannot run sets
``repair_failed`` to its number and leaves the pass before it. The first
pass works in ``repair/`` and pass k in ``repair_k/``.

The repair's detailed route can stop on DRT-1231 too, since it computes
pin access afresh beside the blockages. The repair session then exits with
code 3; the round's session reads the pins from its log (``repair.log`` in
the pass's folder), keeps that log as ``repair.N.log`` and runs the pass
again in a fresh process with every pin that the pass found so far in the
file named by ``RECLAIM_REPAIR_ACCESS`` (``access_terms.txt`` in the pass's
folder). That session
reroutes each such pin's net unless the net is protected, and puts no
blockage within 0.1 um of the pin's cell. This is repeated up to
``RECLAIM_ROUTE_RETRIES`` times a pass; a repair that stops again with no new pin,
or after the last retry, has failed. A pin of that file that names no
connected pin fails the repair session with exit code 1. The repair runs
with the kernel's out-of-memory score at its highest, so that where memory
runs out the repair, which the round can lose, is killed before the
round's own session. The repair
clears the stored pin access before its route, since the router crashes or
stops with DRT-0300 on the access that the round's session stored.

The repair session reads the written database from ``RECLAIM_REPAIR_IN``
and works in the folder ``RECLAIM_REPAIR_DIR``. There ``plan.txt`` holds one
marker a line as the Tcl list ``{layer x0 y0 x1 y1 protected_nets
other_nets}`` (DBU), and ``protected.txt`` one protected net a line. The
session writes ``design.odb``, ``design.def``, ``design.v``, the SPEF of each
corner and ``result.tsv``, a single Tcl dictionary with the keys ``nets``
(rerouted), ``blockages``, ``protected_changed``, ``access_nets`` (nets of
the pins in ``RECLAIM_REPAIR_ACCESS``) and ``pin_access_cleared``.

The outputs are listed in the table below.

==============  ============================================================
File            Contents
==============  ============================================================
design.odb      routed database, written before extraction
design.def      DEF of the same
design.v        Verilog netlist without fill, tap and end-cap cells
CORNER.spef     one SPEF for each corner of ``RECLAIM_SPEF_CORNERS``
drc.rpt         markers of the check of the delivered database, in the router's format
route.rpt       detailed router's own violation report
eco.tsv         ``key`` and ``value`` rows, listed below
==============  ============================================================

The rows of ``eco.tsv`` are listed in the table below.

======================  ==================================================================
Key                     Value
======================  ==================================================================
mode                    ``edits`` or ``no_edits``
lines                   edit lines in the list
instances_before/after  every instance, filler included
cells_before/after      every instance but filler
fillers_cleared         filler removed for legalization
cells_moved             new or resized cells that the legalizer moved
check_placement         ``ok`` or ``fail:`` and the message
nets_rerouted           nets whose wires were destroyed and routed
rerouted_nets           their names, as a Tcl list
nets_held               nets held during the route
blocked_pins            pins of changed cells on held metal of another net, as a Tcl list
                        of ``{INST/PIN net held_net layer x0 y0 x1 y1}`` (DBU)
cells_off_held          legalized cells moved off wires that are held
cells_on_held           legalized cells left with a pin on such a wire, as a Tcl list
pin_access_copied       new or resized instances given a peer's pin access
pin_access_cleared      1 where the stored pin access was cleared
access_retries          fresh sessions before this one after DRT-1231
nets_rerouted_extra     nets of the pins in ``RECLAIM_ACCESS_TERMS``
nets_ripped             nets unrouted by the incremental router itself, then routed again
router_violations       violations in ``route.rpt``
markers_before_repair   markers of the check before any repair
repair_markers          markers of the route's check between a protected net and another net
repair_nets             nets routed again by the taken repair passes, as a Tcl list
repair_markers_after    markers of the last checked repair pass, taken or not
repair_taken            the last repair pass taken, 0 for none
repair_passes           repair passes run
repair_pass_limit       ``RECLAIM_REPAIR_PASSES``
repair_failed           the repair pass that failed or could not be checked, 0 for none
repair_access_retries   fresh repair sessions after DRT-1231, over every pass
route_violations        markers in ``drc.rpt``
drc_markers             the same markers as a Tcl list of
                        ``{type layer x0 y0 x1 y1 {source ...}}``, boxes in DBU and each
                        source as the checker names it (``net:NAME``)
nets_unrouted           rerouted nets left without a wire (must be empty)
protected_nets          protected nets compared
protected_changed       protected nets whose wire differs from the start
protected_changed_nets  their names
seconds_PHASE           time of ``read``, ``edit``, ``legalize``, ``route``, ``write``,
                        ``check``, ``repair`` (every pass), ``extract``
======================  ==================================================================

The session exits with 0 when the outputs are written, 5 when the list
does not replay (the message begins ``reclaim-eco: line N:``), 2 for a
missing setting or file and 1 when legalization, routing or the check of
the routed database fails. Rules
indices that repeat share one extraction; a second index extracts again,
which has not been run with a rules file of several corners.

On the gcd fixture (730 instances, 3 threads) a swap and a buffer removal
took 23 to 33 s with protected wires held, nearly all of it the detailed
route's pin access and repair passes, 16 to 19 s with every untouched wire
held, and about 62 s with nothing held. Holding every untouched wire left
every net but the two edited ones exactly as in the start. A list of 48
register swaps alone, two of them on each of 22 registers, left all six
protected nets and every other wire exactly as in the start.

8 Declined list
===============

``declined.tsv`` has one row for each candidate not kept. Columns:
``object``, ``option`` (the edit that was tried, ``-`` for a protected
object), ``reason``, ``scene`` (``-`` where none applies) and ``detail``
(free text: the endpoint, the slack and the floor, for example).

The reason codes are listed in the table below.

=================  =============================================================
Reason             Meaning
=================  =============================================================
dont_touch         protected by a dont_touch mark or pattern
clock              part of the clock network
macro_net          on a net with a macro pin
port_buffer        buffer on a net with a top-level port
physical           tap, fill, tie or fixed cell
macro              a macro
no_option          no sibling master that is smaller, slower or of a higher Vt
dont_use           every option is on the dont_use list
resize_floor       every option is a resize that saves less than ``options.resize_floor``
setup_floor        the estimate or the timer takes an endpoint below its setup spending floor
setup_pad          no faster swap is left on the worst paths of an endpoint under its setup pad (section 13.5)
reroute_floor      it reroutes a net in the fan-in cone of a setup endpoint within its guard of its bar floor (section 13.4)
hold_floor         the same for hold
slew               a pin would pass its slew floor
cap                a pin would pass its capacitance floor
fanout             a pin would pass its fanout floor
area               total cell area would pass the start's
unannotated        a touched net could not be annotated
backoff_setup      reverted after the reroute for a setup miss below the bar floor
backoff_hold       reverted after the reroute for a hold miss below the bar floor
backoff_electric   reverted after the reroute for a slew, capacitance or fanout miss
backoff_route      reverted for a routing violation or a blocked pin
dependency         reverted with an edit that it depends on
final_replay       dropped when the final replay failed its floors
=================  =============================================================

9 Summary
=========

``summary.json`` and ``summary.txt`` hold the same figures: leakage of
standard cells at the typical corner by Vt flavor before and after, macro
leakage apart, setup WNS (the least setup slack, also where it is
positive) and TNS and worst hold slack and hold violation count per scene
before and after, slew, capacitance and fanout violation counts, total
cell area, edits by kind, declines by reason, rounds run, guards used,
time per phase (own work, routing, extraction), and the setup endpoints
that the final judgement accepted as reroute noise (section 17.1). Its
JSON keys are listed in section 11.

10 Commands and exit codes
==========================

The commands are listed in the table below.

==============================================  ================================================================
Command                                         Does
==============================================  ================================================================
reclaim check SETTINGS                          reads and cross-checks every input and times the start
reclaim run SETTINGS                            the whole job
reclaim replay SETTINGS CHANGES OUT             applies a change list to a fresh copy of the start, reroutes and extracts
reclaim replay --no-edits SETTINGS CHANGES OUT  reroutes the same nets with no edit and writes noise.json
reclaim noise SETTINGS OUT                      reroutes with no edit every net that a run may reroute (section 13.1)
reclaim report FOLDER                           prints the summary of a run
==============================================  ================================================================

The exit codes are listed in the table below.

====  ==========================================================
Code  Meaning
====  ==========================================================
0     success
1     the result misses a bar floor after the final replay; the last passing list was delivered
2     bad or unsupported input: settings, Liberty, netlist, SDC or database
3     derates below the settings' expected derates
4     an OpenROAD session failed, exited or timed out
5     a change list does not replay: format, fingerprint or expected state
====  ==========================================================

``reclaim check`` makes the input checks of a run (section 18), the
``guard.noise`` and ``electrical.noise`` files, the ``protect.dont_use`` patterns and the nets of
each corner's SPEF included, and times the start. It names the temporary folder that
holds its worker logs and keeps it when the check fails.

A refused command leaves no output folder. A refusal is exit code 2 or 3,
or 5 for a replay, and an output folder that was given empty is left
empty. A replay reads and checks its change list before it makes its
output folder. Logs written before a refusal go with the output folder,
so the logs of a refused input are read from ``reclaim check``, which
keeps its worker logs in a temporary folder that it names. ``reclaim report`` checks
``FOLDER/summary.json`` and prints ``FOLDER/summary.txt``, which holds the
noise allowance and the phase times as well, or the text of the JSON where
the run wrote no text.

11 Summary and noise files
==========================

``summary.json`` is one JSON object. Slacks are in ps, leakage in nW,
area in um2 and times in seconds. Its keys are listed in the table below.

==================================  ===========================================================================
Key                                 Meaning
==================================  ===========================================================================
format, version                     ``reclaim-summary`` and 1
status                              ``passed`` (exit code 0) or ``fell_back`` (exit code 1)
rounds                              ECO rounds run
guards.setup, guards.hold           guards used, the common part where guards are set per endpoint
guards.endpoints_raised             endpoint and scene pairs whose guards ``guard.endpoint_noise`` raised above the common ones
guards.below_noise                  ``endpoints`` whose noise in the final no-edit reroute passed their guard, and the ``worst`` excess
setup_pads                          ``endpoints`` (endpoint and scene pairs under the setup pad at the start), ``reached`` (pairs at their pad after the step), ``lines`` (pad swaps kept in the passes) and ``leakage`` (TT leakage they added, nW)
leakage.before.R, .L, .SL, .other   standard-cell leakage at the typical corner by Vt flavor at the start
leakage.before.total                their sum
leakage.after.*                     the same for the delivered result
leakage.reduction                   1 minus after total over before total
macro_leakage.before, .after        macro leakage, never counted
area.before, area.after             Liberty area of the standard cells
scenes                              one object a scene: ``scene`` (``func/slow``), ``before`` and ``after``
edits.KIND                          delivered edits of each kind
declines.REASON                     rows of the declined list with each reason
time.own, .routing, .extraction     time spent in the tool's own work, in routing and in extraction; routing counts each ECO and repair session's legalization, routes and checks
time.phases                         one object a phase (each pass step, each round with its back-off, the final replay with the no-edit reroute, the repair): ``phase``, ``wall``, ``own``, ``routing`` and ``extraction``
noise_allowance.SCENE               ``wns`` and ``tns``, how far the scene's setup WNS and TNS may fall below the start's (section 17.1), ``null`` where nothing may
noise_accepted                      the setup endpoints left below their bar floor within that allowance, each with ``scene``, ``endpoint``, ``slack``, ``bar`` and its own noise as ``loss``
==================================  ===========================================================================

The ``before`` and ``after`` objects of a scene hold the figures below,
taken from the timing dump (section 5.2) and the endpoint dump (section
5.3).

===================  ====================================================================
Key                  Meaning
===================  ====================================================================
setup_wns            least setup slack over the endpoints, positive or not, 0 when none
                     has a setup check
setup_tns            sum of the negative setup slacks
hold_worst           least hold slack over the endpoints, 0 when none has a hold check
hold_violations      endpoints with negative hold slack
slew_violations      pins whose ``slew_max`` passes their ``max_slew``
cap_violations       pins whose ``cap`` passes their ``max_cap``
fanout_violations    pins whose ``fanout`` passes their ``max_fanout``
endpoints            endpoints in the dump
===================  ====================================================================

``summary.txt`` prints the same figures as tables.

``noise.json``, written by ``replay --no-edits``, holds the largest move
of any endpoint's slack between the start and the replay, in ps, either way,
since a reroute moves slack either way. Its keys are listed in the table
below.

===================================  ====================================================================
Key                                  Meaning
===================================  ====================================================================
format, version                      ``reclaim-noise`` and 1
setup, hold                          largest setup and hold slack move over every scene, either way
nets                                 names of the rerouted nets, a list
net_count                            number of rerouted nets
changes                              the change list whose nets were rerouted
scenes.SCENE                         ``setup`` and ``hold`` of one scene
scenes.SCENE.endpoints               endpoints found in both timings
scenes.SCENE.wns_start, .wns_replay  least setup slack over the endpoints, start and replay
scenes.SCENE.tns_start, .tns_replay  sum of the negative setup slacks, start and replay
scenes.SCENE.hold_worst_start, ...   least hold slack, start (``hold_worst_start``) and replay (``hold_worst_replay``)
scenes.SCENE.setup_noise, ...        the scene's ``setup`` and ``hold`` again, as ``setup_noise`` and ``hold_noise``
scenes.SCENE.wns_change, tns_change  replay less start, for WNS and for TNS
scenes.SCENE.slew_noise, .cap_noise  largest rise of any pin's slew and load, ps and fF
scenes.SCENE.slew_noise_rel          largest rise of a pin's slew as a fraction of its start slew, over the pins whose start slew is at least half their limit
===================================  ====================================================================

The rerouted nets are those whose wires the session destroyed and routed
again, the reroutes after DRT-1231 included (section 7.4), in the
database's spelling. They are read from the ``rerouted_nets``,
``nets_ripped`` and ``nets_rerouted_extra`` rows of ``eco.tsv``. Only
``setup``, ``hold`` and ``nets`` and each scene's ``setup`` and ``hold``
are required when the file is read back, and an absent ``slew_noise``,
``cap_noise`` or ``slew_noise_rel`` reads as 0.
A run whose settings name the file in ``guard.noise`` raises its guards
to at least ``setup`` and ``hold``, and its rounds take the file's scene
figures as the noise of section 16. The final replay is judged on the
noise that the run measures on the final list's nets (section 17.1).

``noise.json`` also gives ``markers``, the DRC markers that the no-edit
database kept, and ``repair_failed``, whether its repair session failed.

``noise_endpoints.tsv`` is written beside ``noise.json``. It has the header
line ``scene endpoint setup_move hold_move`` (tab separated) and one line
for each endpoint and scene whose setup or hold slack moved by more than
0.01 ps either way, each move being the slack after the reroute less the
slack before, in ps. A reroute moves slack either way, so an endpoint's
noise is the size of its move, and an endpoint that the file does not name
did not move. A file with another header, a short line, a move that is not
a number or an endpoint given twice in one scene is refused.

12 Run folder
=============

A run writes the files below into ``run.output``.

======================================  ==============================================================
File                                    Contents
======================================  ==============================================================
changes.tsv                             the delivered change list (section 7)
declined.tsv                            the declined list (section 8)
summary.json, summary.txt               the summary (sections 9 and 11)
design.odb, design.def, design.v        the delivered database, DEF and netlist
slow.spef, fast.spef                    parasitics of the delivered database, one a corner
noise.json, noise_endpoints.tsv         reroute noise measured after the final replay (section 11)
protected_nets.txt                      nets held in every ECO route, one a line
start/                                  the start's dumps
batches/                                bodies, partial SPEF and dumps of each verification batch
rounds/round_N/                         each ECO round's list, its ECO outputs, timing and back-off
final/, repair/, fallback/              the final replay, its one repair and the fall-back, when run
noise/                                  the no-edit reroute of the final list, or of the repaired one where its replay passed
rerun/                                  the run again with raised guards, when the noise passed them and the run fell back
logs/                                   worker and OpenROAD session logs
======================================  ==============================================================

Slacks within 0.01 ps of a floor count as meeting it, which absorbs the
rounding of the dumps and of written parasitics.

13 Floors and guards
====================

Each endpoint has a setup floor and a hold floor in each scene, fixed from
the start's timing before the first edit. The bar floor is what the
requirements allow. The spending floor lies above it by a guard, so that the
reroute can move slack by that much without taking the endpoint below its bar
floor. The recovery steps never take an endpoint below its spending floor,
and back-off acts only below the bar floor (section 16).

For endpoint e in scene s, S is the start setup or hold slack of e and W the
start WNS of s. The guards of e in s are ``guard_setup`` and ``guard_hold``
(section 13.1). The floors are given in the table below.

========  ===================================  ===================================
Floor     Setup                                Hold
========  ===================================  ===================================
bar       ``B = min(S, max(W, 0))``            ``B = min(S, 0)``
spending  ``F = min(S, B + guard_setup)``      ``F = min(S, B + guard_hold)``
========  ===================================  ===================================

With a positive WNS all setup bar floors are W, so the WNS of no scene can
fall. With a negative WNS an endpoint that fails at the start keeps its start
slack as its bar floor and the others keep zero, so neither WNS
nor TNS can get worse.

The steps judge an edit by the headroom of the pins whose timing it changes.
The setup headroom of a pin in a scene is its setup slack minus the highest
setup spending floor among the endpoints in its fan-out cone. The hold
headroom is formed in the same way from hold slack and hold floors. A
negative headroom counts as zero.

13.1 Guards
-----------

Each guard is at least the slack movement that a reroute with no edit
causes. The guards of an endpoint start as the larger of the settings
(``guard.setup``, ``guard.hold``) and the noise read from ``guard.noise``.
Where ``guard.endpoint_noise`` names a file, each endpoint's setup and hold
guard in each scene is raised further to its own noise in that file. The
spending floors follow from each endpoint's own guards, so an endpoint that
the reroute moves little keeps the common guard, and one that it moves far
keeps a guard as large as that movement.

The file comes from ``reclaim noise``, which writes a change list of one
``reroute`` line for every routed signal net that is not protected (section
6) and that joins two or more pins, and replays it with no edit as
``replay --no-edits`` does. These are all the nets that a run may reroute,
so each endpoint's noise there is taken as what any list's reroute can
move it. That a reroute of more nets moves an endpoint at least as far as a
reroute of fewer is not proved, so the run measures its own noise as well.

After the final replay (section 17) the run reroutes the final list's nets
with no edit on a fresh copy of the start, extracts and times it in the four
scenes and writes ``noise.json`` and ``noise_endpoints.tsv`` to the output
folder. This is the same computation as ``reclaim replay --no-edits``. The
guards used were no smaller than the noise where no endpoint's measured noise
passes its own guard by more than the 0.01 ps that counts as meeting a floor
(section 12). The summary gives the count of endpoints where it does, and the
largest excess (``guards.below_noise``). Where the guards were smaller than
the noise so measured and the run fell back to its last passing list
(section 17.3), the rounds are run once more from the start, with each
endpoint's guards raised to its measured noise (or, without
``guard.endpoint_noise``, the common guards raised to the largest move),
and no further time. A final replay that passed, after its repair or
without one, is delivered even where the measured noise passes a guard: it
was judged with that noise (section 17.1), and its routes are the ones that
a replay of the list makes.

``noise.json`` and ``noise_endpoints.tsv`` are defined in section 11, and
are the same files whether a run, ``reclaim replay --no-edits`` or
``reclaim noise`` writes them.

13.2 Electrical floors
----------------------

Slew and capacitance at each pin, and fanout at each output pin, have a
bar ceiling and a spending ceiling in each scene, set from the start. The
limit is the ``max_slew``, ``max_cap`` or ``max_fanout`` that applies to the
pin (section 5.2) and V is the pin's start value. A pin with no limit has no
ceiling. The ceilings are given in the table below.

===========  ==================================  ===============================
Quantity     Bar ceiling                         Spending ceiling
===========  ==================================  ===============================
slew         ``limit``, or ``V + margin`` if V   ``max(V, limit - margin)``
             is past the limit
capacitance  ``limit``, or ``V + margin`` if V   ``max(V, limit - margin)``
             is past the limit
fanout       ``max(limit, V)``                   ``max(limit, V)``
===========  ==================================  ===============================

The margin is 5% of the limit, or the measured ``slew_noise`` or
``cap_noise`` where that is larger. It covers the difference between the
route model and extraction. The measured noise is the largest over the
scenes of a noise file that ``electrical.noise`` names, from the start of
the run, and of every no-edit reroute that the run itself makes, from
then on.

A pin of a net that a buffer removal joins, and every pin of a rebuilt
tree, has a further spending ceiling on its slew, ``limit / (1 + r)``,
where r is ``electrical.join_slew`` or the largest ``slew_noise_rel`` of
those noise files where that is larger. The router lays such a net anew,
and its load can then differ from the splice of the extracted nets that
the estimate and the tree programme use by more than any fixed margin
covers. On the full-size image pipeline a net joined from a weak driver's
short net and two wire repeaters' nets, spliced at 15.1 fF and 3.28 kOhm,
was extracted at 19.4 fF and 3.20 kOhm after the ECO route, and its pins'
slews rose from 264 to 273 ps by the estimate to 337 to 353 ps. Over the
pins of rebuilt trees and joined nets at 120 ps or more by the estimate,
in the final replays of two full-size runs, the largest rise from the
estimate to extraction was 33% at the slow corner and 35% at the fast
one, hence the default of 0.35. The ceiling holds for the estimate of the
edit and its tree programme, for the timer's values in its batch, and for
every later edit that moves a pin of a kept joined net or tree, and is
never raised to the pin's start value, since the whole net is routed
again. The pins of a rebuilt tree are its driver's output, its sinks and
the input and output of each repeater that it keeps, whether or not the
rebuild changes a net. A buffer that the tree inserts has no pin in the
start, so its own pins are held by the tree programme's ceiling and by the
ordinary spending ceiling in the batch. No pin that passed at the start may start to
violate, and the steps never make a violating pin worse. A pin that
violated at the start is no new violation, so after the reroute it may
drift by the margin, since rerouting alone moves its slew (on
the reduced image pipeline the stock flow's reset nets, past their 320 ps
limit at 485 ps, moved by 0.9 ps in one round).

13.3 Area
---------

The total area of standard cells never exceeds the start's. The tool keeps
the running total after each batch, and an edit that would pass it is
declined with reason ``area``.

13.4 Setup endpoints inside the guard
-------------------------------------

A setup endpoint whose start slack lies more than 0.01 ps (section 12) below
its bar floor plus its setup guard has its start slack as its spending floor, so the steps never
take it lower, but a reroute of a net on its paths still moves it by up to
its guard and can take it below the bar floor. Any path into it may also
be spent later down to that start slack, so a net with slack to spare when
it is judged can stand on a critical path once the list is complete. No
edit may therefore reroute a net that has a pin in the fan-in cone of such
an endpoint in any scene, whatever the net's own slack. The cone is taken
on the design as it stands before each batch, back to the launching
registers and the input ports. The nets that a line reroutes are given in
the table below.

=================  ==============================================================
Line               Nets rerouted
=================  ==============================================================
``swap``           none, since every Vt sibling has the same pins
``resize``         every signal net of the cell
``remove_buffer``  the kept net and the removed net
``insert_buffer``  the driving net, whose loads include those of the new net
``reroute``        the named net
=================  ==============================================================

A candidate that reroutes such a net is declined with reason
``reroute_floor``, with the scene of the endpoint and, as detail, the net
and the endpoint. Where several such endpoints reach the net, the row names
the first scene in the order of section 3 and, within it, the endpoint that
comes first in the design's pin order. Swaps stay open on every path, because the timer sees
their whole effect. Hold pads (section 17.2) are exempt, because a hold
endpoint inside its guard is padded before any route. The rule covers the
nets that the list names. A reroute by the ECO session itself (nets that
the router rips up, the retry of section 7.4, the repair of markers) and a
change of coupling from a neighbouring wire can still move such an
endpoint, and are judged by the reroute noise of section 17.1.

13.5 Setup pads
---------------

An endpoint whose start setup slack lies less than ``guard.setup_pad`` (P)
above its bar floor has a spending floor no higher than its start slack, so
the steps take nothing from it. Its margin over the bar floor is still
smaller than what a routed list can move it beyond the no-edit reroute of
the same nets. In the tenth full-size run of the image pipeline, the
repaired replay delayed the mean register clock arrival at test/FF by
0.53 ps (0.14 ps in its no-edit reroute), through many small changes of
coupling on the clock trunk. The test/FF WNS endpoint is an input path whose
input delay is referenced to the register nearest that mean, and its own
register's clock came only 0.21 ps later, so it fell 0.21 ps with no edit in
its cone, against a move of 0.015 ps of its scene's WNS in the no-edit
reroute. Before the clock keep-out of section 7.4 the same endpoint fell
1.86 ps and 2.2 ps in the eighth and ninth runs. The largest of these falls
sets P for the image pipeline at 2.5 ps. The endpoints that the pads serve
are only those near their bar floor. A fall of an endpoint that started
above its bar floor plus its guard, such as the 14.4 ps by which the tenth
run's final replay took a func/SS endpoint from its spending floor to below
its bar floor, is left to the back-off.

Where P is positive, each endpoint and scene pair whose start setup slack S
and bar floor B satisfy ``S < B + P - 0.01`` is raised to ``B + P`` before
the first route by Vt swaps to a faster flavor of the same footprint. With a
positive WNS these are the endpoints within P of their scene's WNS. With a
negative WNS every failing endpoint has ``B = S`` and is padded by P, so the
cost of the step grows with the failing endpoints. The step runs in batches
as the others do (section 15), and before each batch the need of every pair
is read again from the timer as ``B + P`` less its slack, the largest over
the endpoint's scenes counting. An endpoint takes one candidate a batch,
chosen as follows:

1. The cells are those with a pin on the endpoint's worst paths in the
   scene of the largest need, taken as the pins whose setup slack lies
   within 0.5 ps of the endpoint's, back to the launching registers and the
   input ports.
2. Frozen cells, hold cells, cells that a hold pad changed, the cells of a
   rebuilt tree's group and a cell that another endpoint took in the same
   batch are left out.
3. Each faster Vt sibling of a cell that is not on the dont_use list is
   estimated. Its gain is the fall of the endpoint's late arrival, with the
   estimate's changes carried through the worst paths in topological order
   and each pin taking the least fall of its fan-in on them, because an
   unchanged branch still sets its arrival. A swap that gains less than
   0.05 ps, or less than the need where that is smaller, is no candidate.
4. The candidate is the swap that adds the least TT leakage per ps of gain,
   with the gain counted up to the need.

A swap changes no wire, so a pad reroutes nothing and the rule of section
13.4 leaves it open. The batch keeps a pad only where every endpoint stays
at or above its spending floors, hold included, and no pin passes its
ceilings. At the start of the step and after each batch, the setup spending
floor of every endpoint in every scene is raised to its slack, up to
``B + P``, so that no later step spends what the pads gained, and no
endpoint is spent below ``B + P`` where a guard smaller than P would allow
it. A cell that a pad changed is offered no cell option, because the option
would give the pad back. A pad swap that a batch declines is not offered
again for the same endpoint. An endpoint that still needs a pad when no
candidate is left, or after 8 pad swaps, is declined once, with option and
reason ``setup_pad``, the scene of its largest need and, as detail, how far
it is short of ``B + P``.

The pads are ordinary ``swap`` lines of the change list, so the back-off of
sections 16 and 17.3 can revert them as any other line, and the judgement
of the result is unchanged. The summary reports the pairs under the pad,
those that reached it, the pad swaps kept and the TT leakage they added
(section 11). P is a margin taken from one block's falls, not a bound, so a
routed list can still move an endpoint by more. A pad swap is kept where the
timer finds it within the floors even when the endpoint gained less than the
estimate, and a pad that a batch refused because another endpoint had no
headroom then stays closed for its own endpoint.

14 Recovery steps and their order
=================================

The steps work on roles that the netlist and the timing give, never on
instance or net names. The roles are listed in the table below.

=============  ==============================================================================
Role           Found as
=============  ==============================================================================
buffer         a cell whose Liberty function copies its one input to its one output
inverter pair  an inverter whose output net drives only inverters, together with those inverters
port buffer    a buffer whose input or output net has a top-level port (protected, section 6)
hold cell      an unprotected buffer whose removal, on the tool's estimate, would take an
               endpoint below its hold spending floor in some scene
repeater       any other unprotected buffer or inverter pair
=============  ==============================================================================

The steps run in the order below. Each step's edits are verified in batches
(section 15) before the next step starts.

=====  ============  ===========================================================
Order  Step          Edits
=====  ============  ===========================================================
1      buffer trees  ``insert_buffer``, ``remove_buffer`` and ``reroute``, one group per tree
2      hold cells    ``remove_buffer``, ``swap`` or ``resize``, each standing alone
3      hold pads     a slower ``swap`` or ``resize``, or an ``insert_buffer`` (section 17.2)
4      setup pads    a faster ``swap`` (section 13.5)
5      cell options  ``swap`` or ``resize``
=====  ============  ===========================================================

Trees come first because they change the netlist, so the later steps see
the rebuilt trees. Pads come before the cell options to keep the setup
headroom that they need from being spent first. Hold pads come before setup
pads, because a setup pad raises setup spending floors and would take the
headroom that a slower hold pad needs, and a hold endpoint is never allowed
noise.

A chain of repeaters is a tree, and the empty tree is among each tree's
candidates, so no repeater is offered for removal outside its tree. With
``run.trees = false`` step 1 instead removes each repeater alone, or a
chain of repeaters (each link a net whose only load is the next one) as one
group, and no tree is rebuilt.

14.1 Buffer trees
-----------------

A tree is a driver pin that is not a repeater, the repeaters reached from
it through repeaters, and its sinks, which are the other pins so reached. A
hold cell ends a tree, and its input is one of the tree's sinks. So is the
input of a repeater that drives a protected net. A driver that reaches no
repeater forms no tree.

Each tree is rebuilt whole along its present route by the power-minimizing
programme of Lillis, Cheng and Lin (Optimal Wire Sizing and Buffer Insertion
for Low Power and a Generalized Delay Model, section 5), with the TT leakage
of the chosen buffers as its cost in place of capacitance. Sinks and wires
cost nothing. The route keeps its layers and widths, so the paper's wire
sizing has a single width. The route's topology is taken from the routed
wires of the tree's nets, joined at the present repeaters. Candidate sites
are the present repeater locations and points every 5 um along the route,
and the pitch is doubled until no more than 32 sites remain. Fanout points
and sites become nodes of a binary tree, joined where needed by wires of
zero length, as the paper allows in section 4.

Wire delay is Elmore on the route's segments with the per-layer resistance
and capacitance of the slow corner. The rising and falling edges are timed
apart, and an inverter exchanges them. The delay and output slew of each
edge through a cell are read from its slow-corner NLDM tables at the load of
the solution, and are linear in the input slew between the slew points of
the tables. Along a wire a slew grows in proportion to the Elmore delay, at
a rate fitted by least squares to the present tree's slews. Each solution
therefore holds one required time for each edge, as a piecewise linear
function of the slew at its root with at most 8 points. Where a function
would need more, the point that changes it least is dropped in a way that
never raises it. These functions take the place of the paper's linear buffer
delay ``d_b + r_b c + lambda_b DL_prev`` and of its Property 6.1. Solution
sets are ordered by leakage, each holding load and required-time pairs, and
are pruned by Properties 4.2 and 5.1 with the paper's search tree. The two
signal polarities are kept in separate sets as in the paper's section 4, so
an inverter may be placed wherever each sink still receives its own
polarity. The empty tree, with all repeaters removed, is always among the
candidates.

Each sink has an upper and a lower delay limit, measured from the driver's
input pin at the slow corner. The upper limit is the sink's present delay
plus its least setup headroom over the four scenes, and serves as the
paper's required time of that sink. This delay is taken through the sink's
own cell (its arc delay or setup time at the pin's slew) on the later of the
two edges. The lower limit is the present delay to the sink pin on the
earlier edge, minus the least hold headroom over the four scenes. The lower
limit is an addition to the published programme. Early arrivals take every
cell at the smallest input slew of its tables, so that no delay is
overstated, and give no credit for the sink's own cell. Each solution also
carries, for each edge, the earliest arrival at its root that keeps each
sink beneath it at or above its lower limit, and a solution prunes another
only if it is no worse in both values as well. The headroom of the fast
scenes is applied to slow-corner delays. A tree's delay changes are normally
smaller at the fast corner, so this errs on the safe side, and the timer
checks all four scenes (section 15).

A buffered solution is discarded as it is formed if its load passes the
buffer's capacitance ceiling, or if its output slew at that load, read from
the NLDM table at the slew ceiling of its input, passes the slew ceiling of
the pins it drives. At the root each solution is paired with the driver's
NLDM table. The tree proposed is the one of least leakage that meets both
limits of each sink and has no more buffer area than the tree has today. It is
timed again stage by stage from the NLDM tables before it is proposed, and is
declined if it then misses a limit. This timing follows each edge with its
own slew, which at a pin is the root of the sum of the squares of the
driving cell's output slew and ln 9 times the wire's Elmore delay, and
reckons early arrivals as above. Because the programme fits the growth of a
slew along a wire, it can offer a tree that this timing declines, and the
next tree in order of leakage is then timed, up to 16 in all.

A tree is solved whole up to 64 sinks and 32 sites. A larger tree is split at
its present repeaters into subtrees of no more than that size, each solved
whole, deepest first, and the input of a solved subtree is a sink of the one
above. Leakage is counted in bins of 1% of the tree's present repeater
leakage, and at least 10 pW, which keeps the number of distinct costs small.
The buffer library is cut to the buffers and inverters, outside
``protect.dont_use``, that no other one beats in delay, input capacitance and
leakage together. Trees are solved on the headroom that the batch has left
(section 15.1).

Each rebuilt tree is one candidate, written in the declined list with its
driver pin as object and ``rebuild_tree`` as option. Its lines share one
group number and are in replay order: master changes of the repeaters that
stay, removals deepest first, insertions deepest first, and a ``reroute`` of
every remaining net of the tree whose loads changed. New cells and nets are
named ``reclaim_treeG_bufK`` and ``reclaim_treeG_netK``, where G is the
group number, with a suffix where the name is taken. Group numbers are
counted up over the run, and a number is never given to two groups. A
rebuilt tree that does not fit the present batch is solved again before the
next one, on the headroom that the timer then reports. A tree that is kept,
declined or left as it is, is not solved again.

14.2 Hold cells
---------------

A buffer that hold does not need is a repeater by the rule above, so its
removal falls to the tree step, whose lower limits keep the delay that hold
needs. Each hold cell is offered each sibling master of less leakage (a
smaller size, a higher Vt or both, each of them slower), and its removal
where slower masters on the rest of its chain make up the delay. Cells are
taken from the endpoint side. Each is given the option that saves most
leakage while the endpoints stay at or above their hold spending floors in
all scenes, on the fast-corner estimate, and within setup headroom on the
slow-corner estimate. Each hold-cell edit stands alone (group 0), so one cell
of a chain can be restored without the others.

14.3 Cell options
-----------------

Each remaining unprotected cell with a sibling master is offered these
options: SL to L, SL to R, L to R, a smaller size, and a smaller size in a
higher Vt. They are ranked in one queue by TT leakage saved per ps of
slow-corner delay added. The delay added is the largest increase over the
cell's arcs at its present input slew and load, plus the change that its new
input capacitance makes to its driver's delay. An option that adds no delay
ranks ahead of all others, by leakage saved. A resize changes the cell's
footprint, so the cell is legalized again and every net on it is rerouted.
A resize that saves less than ``options.resize_floor`` is therefore not
offered, and a cell left with no option for that reason is declined with
reason ``resize_floor``. A cell has one option in the
queue at a time. Once an option is kept the next one from its new master
enters, and once an option is declined the cell's next option from its
present master enters, so a declined SL to R swap is followed by SL to L.
A declined option never ends the cell's other options, because a lesser
one may still fit. An option is proposed only within the headroom of its pins and the
spending ceilings of the cell and its driver. A register that takes a swap is
timed with its new clock-pin capacitance. A repeater whose master its tree's
group changed is offered no option and no hold pad, so that it keeps a single
``swap`` or ``resize`` line.

15 Verification batches
=======================

The edits of a step are timed in batches of up to ``run.batch`` edits, in the
order that the step gives them. A tree's group always goes into one batch.

15.1 Estimate
-------------

A batch is filled from the tool's NLDM estimate. Each edit's delay and slew
changes come from the NLDM tables of each corner at the present input slew
and load, with wire delay from the route model, and its arrival changes are
carried through its fan-out cone. Edits join the batch while no pin's
estimated change passes its headroom or its spending ceiling in any scene
and the total area stays within the start's. Each edit taken reduces the
headroom left for the next, so two edits on one path never spend the same
slack. An edit that does not fit waits for the next batch, whose headroom is
taken again from the timer.

15.2 Annotation
---------------

Before a batch is timed, each net whose driver, loads or route it changes is
annotated in each worker with a partial SPEF written from the route model.
The route model of a net is its routed wires, or, for a net that a rebuilt
tree changes, the part of the tree's route that the net covers, with the
per-layer resistance and capacitance of the worker's corner. A Vt swap or a
resize in place changes no wire and needs no annotation. The workers then
list their unannotated nets (``unannotated``), and the batch is refused while
any touched net is among them. A refused batch is reverted in all workers.
Its edits on the unannotated nets are declined with reason ``unannotated``,
and the others return to their step.

15.3 Timing and revert
----------------------

The batch is applied in all four workers, which retime incrementally and
write their endpoint slacks (``endpoints``) and the timing of the touched
pins (``dump_pins``). The touched pins of an edit are those that its
estimate changes in delay, slew or load, the pins of the nets that it
rebuilds, and every pin of the nets that it annotates or keeps. For each
endpoint below its spending floor in any scene, the batch's edits in its
fan-in cone are reverted, the one with the largest estimated effect on that
endpoint first, until it is back at or above its floor. One edit goes at the
first miss, and each time the same endpoint misses again in the same scene
twice as many go as the time before, so a miss that many edits share is
mended in a few timings. An endpoint that misses in several scenes at once
is one miss, whose culprits are ranked by their largest estimate over the
corners of those scenes. Where no edit of its fan-in cone is left, its
culprits are the swaps and resizes of registers on the clock nets of the
endpoint's own register and of the registers that launch into its cone,
because a register's new master changes its clock pin's load and with it
the clock arrival at every register on that net. The
reverted edits are declined with reason ``setup_floor`` or ``hold_floor``,
and the detail gives the endpoint, scene, slack and floor. A touched pin
above its spending ceiling reverts the edit on its net, with reason ``slew``,
``cap`` or ``fanout``. Reverting one line of a group reverts the group.
A miss that no edit of the batch explains reverts every edit left in it.
After each revert the workers are asked again, for the touched pins of the
edits still in the batch.

Once nothing misses, the batch is timed in full (``dump_timing``), and the
next batch is estimated from that timing. A pin outside the touched set
that misses there is on no edit's net, so the edits left in the batch are
reverted and the batch is timed in full again. The reverted nets of a
rebuilt tree or a removed buffer get their previous parasitics back by
``annotate``. The nets of a reverted swap or resize are annotated again only
where ``unannotated`` lists them, because reading any SPEF makes the timer
retime the whole design instead of the changed cone (seen on OpenROAD 26Q2).

After each batch the workers' instance count is compared with the tool's,
and a difference stops the run with exit code 4. An apply that one worker
refuses is reverted in the others and also stops the run with exit code 4.

16 ECO rounds and back-off
==========================

A round implements the list so far on a fresh copy of the start database in
its own OpenROAD process. It runs the steps below:

1. replays the list dry on a scratch copy, so that a line that does not
   apply stops the run (exit code 5) before any routing
2. applies the edits through the database with exactly the listed names
3. legalizes new and resized cells with all unchanged cells locked, and
   removes and places filler again around them
4. destroys the wires of each net whose pins changed or moved, and routes
   incrementally (global, then detailed) with the wires of protected nets
   held as special wires
5. checks placement, counts DRC violations and opens, and compares the
   protected wires with the start
6. writes the database, extracts parasitics per corner and reloads the
   workers, which time all four scenes

After extraction only misses against the bar floors, the bar ceilings and
the start's routing counts are backed off, so a move inside the guard costs
nothing. Back-off in the rounds acts per endpoint. An endpoint below its
setup bar floor whose fan-in cone holds no edited cell or net has nothing
to revert, and it does not fail the round when its fall from the start is
within the scene's setup noise and the scene's WNS and TNS fell by no more
than the no-edit reroute moved them. A hold endpoint passes this way only
where it already failed hold at the start. The guards stand in for noise
that has not been measured. The final replay is judged by section 17.1
instead. What is reverted depends on the kind of miss, as listed in the
table below.

===========  ============================================  ============================================  ================
Kind         Miss                                          Reverted                                      Reason
===========  ============================================  ============================================  ================
setup        endpoint below its setup bar floor            the edits that added delay on its worst       backoff_setup
                                                           paths, Vt swaps first because they need no
                                                           reroute
hold         endpoint below its hold bar floor             the edits that made its paths faster          backoff_hold
                                                           (removed buffers, rebuilt trees, downsized
                                                           loads), or, where no edit is to blame, a
                                                           delay buffer is added as a new edit
electrical   pin above its slew, capacitance or fanout     the structural edit on its net                backoff_electric
             bar ceiling
routing      illegal placement, a DRC marker that is not   the edit nearest each new marker or           backoff_route
             the start's (section 7.4), a rerouted net     violation, measured from its cells and
             left without a wire, or a protected wire      changed wires
             moved
blocked pin  a pin that the router cannot reach without    the edit whose legalized cell blocks it       backoff_route
             moving a protected wire
===========  ============================================  ============================================  ================

A routing miss that the next round still shows reverts the next nearest edit.
An open, a rerouted net left without a wire (``nets_unrouted``), reverts
every structural edit on that net, and a tree's edits go back as a group.
Every row that ``eco.tsv`` always holds must be present and read, and a
report that lacks one fails the session.

16.1 Dependent edits
--------------------

Reverting an edit also reverts any later edit that names an object it
created, with reason ``dependency``. The lines of a group are always
reverted together.

After each back-off the list is rebuilt from the surviving edits in their
order. Each edit is restated against the start and the surviving edits
before it, with its expected state taken afresh (old master, kept and removed
nets, moved loads and placement). For example, in a hold chain n0, B1, n1,
B2, n2 whose two buffers were removed, reverting the removal of B1 restates
the removal of B2 with n1 as its kept net. An edit that can no longer be
restated is reverted with reason ``dependency``. An instance has at most one
``swap`` or ``resize`` line, from its start master to its present one, and a
later option on the same cell replaces that line.

The rebuilt list is verified in all four scenes before the next round.
Rounds end when one needs no back-off, or after ``run.rounds`` rounds.

17 Final replay and fall-back
=============================

The deliverable is always made by replaying the final list on a fresh copy of
the start database (section 7.1) in the steps of a round, so the run's output
and a later replay are the same computation. The replay and the no-edit
reroute of the same nets (section 13.1) are extracted and timed, and the
replay is judged by the checks below.

==========  ==============================================================================
Check       Passes when
==========  ==============================================================================
setup       in every scene, all endpoints are at or above their setup bar floors, or
            the scene's WNS and TNS are within the noise allowance of section 17.1
hold        all endpoints are at or above their hold bar floors in all scenes
electrical  no pin is above its bar ceiling
routing     placement is legal, every DRC marker is the start's (section 7.4), no rerouted
            net is left without a wire, and the protected wires are unchanged
area        the total standard-cell area is no larger than the start's
==========  ==============================================================================

A list that passes is delivered, and the run exits with code 0. Where the
last round passed with the final list, that round's session is the replay
and is not run again. With ``run.round_noise = true`` and where the memory allows (below), each
round's no-edit reroute runs beside its ECO session, and a round that passes
with the final list brings its noise with it, which saves a session at the
end of a run whose first round passes. The no-edit session routes, checks and repairs in
the same steps as the replay. It runs beside the replay where three times
the peak memory of the last round's ECO and repair sessions fits in nine
tenths of the machine's memory (before any session the peak is taken as
0.162 MB an instance, as measured at full size), and otherwise starts when
the replay's ECO session has ended and runs beside its timing, because each session keeps
its route's memory while it repairs (about 14 GB at 45,000 cells, and the
repair as much again). A no-edit session whose repair failed is run once
more, and a second failure is reported in ``noise.json``.

17.1 Reroute noise
------------------

The requirement on setup is stated on each scene's WNS and TNS, which may
be no worse than the start's beyond the noise of a rerun with no edits. The
final replay is judged on those two figures, against how far the no-edit
reroute of the final list's nets moved the same figures. A reroute moves
slack either way, so the noise is the size of the move. W and T are the
scene's WNS and TNS, at the start and after the no-edit reroute, and M is an
endpoint's own setup move in that reroute (section 11). The allowances are
given in the table below.

=====================  ================================================================
Figure                 May fall below the start's by
=====================  ================================================================
WNS of the scene       ``|W_noedit - W_start|``
TNS of the scene       ``|T_noedit - T_start|``
an endpoint's slack    its own ``|M|``, where its scene is within both figures above
=====================  ================================================================

WNS is taken here as the least setup slack over the endpoints, as in section
13, even where it is positive, and TNS as the sum of the negative ones, so a
scene that no endpoint fails in either timing is allowed no TNS loss. In a
scene whose WNS and TNS are within their allowance, a setup endpoint below
its bar floor is accepted when its fall from its start slack is no more than
its own ``|M|``, and it is listed in the summary (``noise_accepted``, section 11).
Any other setup endpoint below its bar floor is a miss, and goes to the
repair of section 17.3. Before the noise has been measured the setup guard
stands in for both the scene's figures and each endpoint's ``|M|``, and a scene
that the measured noise does not name is allowed nothing.

Hold and electrical misses are never accepted this way, because the
requirements allow no hold violation that the start did not already have
and no new electrical violation.

17.2 Hold endpoints inside the guard
------------------------------------

A hold endpoint whose start slack is at least zero but below its hold guard
in some scene has its start slack as its spending floor, so noise alone could make it
fail. Before the first route each such endpoint is padded up to its own hold
guard (section 13.1). The pad is a slower option (a higher Vt or a smaller size) on a cell
of its fan-in cone where setup headroom allows it, or otherwise the buffer of
least leakage that reaches the guard, inserted on the endpoint's net, or on
the input net of its driver where that net is protected. The endpoint's hold
spending floor is then raised to that guard. A pad that setup headroom
does not allow is declined with reason ``setup_floor``, and the summary names
the endpoint.

17.3 Repair and fall-back
-------------------------

A final replay that fails is repaired once. Its misses are backed off as in
section 16, the accepted setup endpoints excepted, and a hold miss that no
edit caused gets a delay buffer. The rebuilt list reroutes other nets than
the final list, and its route moves the same endpoints anew, so the noise
measured for the final list does not serve it. The rebuilt list is replayed,
and its own nets are rerouted with no edit on a fresh copy of the start,
beside the replay or after its ECO session as for the final replay
(section 17). The replay is judged by the checks of section 17, with the
allowances of section 17.1 taken from that second no-edit reroute. The
measured slew and load noise of both reroutes count (the larger of each).
Where the repaired replay passes, its no-edit reroute is the run's measured
noise: it is written to ``noise/``, ``noise.json`` and
``noise_endpoints.tsv``, and the final list's no-edit reroute moves to
``final/noise/``.

Where the repaired replay fails too, the final list's reroute stays the
run's measured noise, the second stays in ``repair/noise/``, and the tool
delivers the last list whose round passed (section 16), which is the empty
list (the start itself) at worst. It exits with code 1, declines the
dropped edits with reason ``final_replay`` and reports the endpoints that
forced it back.

18 Errors
=========

Bad or unsupported input stops the tool before any output is written, and it
never writes its input files. A refused command leaves no output folder
(section 10). Each message names the input and, where one applies, the key,
line, scene, object or count. The errors are listed in the table below.

===========  ==========================================================  ====  ===================================
Input        Error                                                       Code  Message gives
===========  ==========================================================  ====  ===================================
settings     unknown or missing key, a value of the wrong type or out    2     the key and its line
             of range, an unset environment variable, a path pattern
             that matches no file
settings     output folder exists and is not empty                       2     the folder
settings     a ``guard.noise`` file that does not read as a noise file   2     the key, its line and the file
Liberty      a file that does not parse                                  2     file and line
Liberty      a master of the database with no cell at the slow, fast or  2     master and corner
             typical corner, no leakage at the typical corner, or a
             missing time or capacitance unit
Liberty      a macro with no macro library                               2     the macro's master
netlist      instances, masters or connections that differ from the      2     the first difference and the count
             database (a stale netlist)
SPEF         a loaded signal net of the database (one with a driver and  2     corner, first missing net and count
             a load) missing from a corner's SPEF
SPEF         a missing or unsupported ``*T_UNIT``, ``*C_UNIT`` or        2     corner and header line
             ``*R_UNIT`` (NS or PS, PF or FF, OHM or KOHM), or a
             missing ``*DESIGN`` or one other than the database's block
SDC          a command that the timer rejects, or an object that it      2     mode, file and line
             does not find
SDC          an early or late derate on cells or nets missing, or below  3     scene, kind and the value found
             ``derate.cell`` or ``derate.net``
SDC          a macro instance without a derate of at least               3     scene and instance
             ``derate.macro``
database     a file that OpenROAD cannot read, or a top other than       2     the worker's message
             ``design.top``
database     a cell other than fill, tap or end-cap whose status is      2     first instance and count
             NONE (a database without placement)
database     a net other than power, ground or special that joins two    2     first net and count
             or more pins and has neither wire nor via (a database
             without routing)
dont_use     ``protect.dont_use`` leaves no master that a cell option,   2     the patterns
             a rebuilt tree or a hold pad could choose
change list  unknown version, the fingerprint of another start, or a     5     line number and field
             line whose expected state does not hold (a taken name
             included)
===========  ==========================================================  ====  ===================================

A worker that exits or gives no reply while it loads these inputs stops the
run with exit code 4.

The masters that could be chosen are the option targets of every cell that
is not frozen by its role (section 6), which are a higher Vt, a smaller size
or both (section 14.3), and every buffer and inverter with a Vt flavor,
which trees and hold pads may place. The check fails only when that set is
not empty and the dont_use list, with the Liberty ``dont_use`` marks,
covers all of it. Where only some candidates have all their options on the
dont_use list, they are declined with reason ``dont_use`` and the run goes
on.
