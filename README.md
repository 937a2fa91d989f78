# bir_slice: back-invalidate routing and hazard slice

`bir_slice` is one of the four back-invalidate routing and hazard slices of a
CXL 3 memory-pooling switch (8 host ports, 8 pooled Type 3 device ports,
x16 at 64 GT/s). For the quarter of the cache lines that it owns, it orders
BISnp from the devices against the hosts' in-flight M2S requests, routes each
BISnp to the host that owns its logical device and each BIRsp back to its
device, over 16 credit-based 80-bit header links, 8 hazard banks of two
256 x 64 SRAM ways each, and an AHB-Lite register slave on an asynchronous
fabric clock. It is built flat in ASAP7 at 1.0 GHz in two revisions, `base`
and `blk` (block back-invalidates), which share one outline and pin placement.

![Final base revision of the current RTL, run R28 (slew ECO with clock repeaters, full route without markers, Vt-swap ECO)](runs/img/r28_base_final.jpg)

![Final blk revision of the current RTL, run R29 (detailed route without markers, Vt-swap ECO only)](runs/img/r29_blk_final.jpg)

## Targets and results

The table gives each target of the specification against the latest
measurement. Status is plain: **met**, **missed**, or **not run**. The
current RTL is that of commit fa710cb. Its base netlist is equal byte for
byte to that of RTL d716048, so base's runs R27 and R28 are of the current
RTL; blk's run of the current RTL is R29. R27 and R28's blk figures are of
RTL d716048, and every run before R27 is of the frozen RTL (RTL freeze,
below).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock at SS, placed | 1.0 ns (WNS >= -50 ps at placement) | base WNS +4.0 ps (R27), blk +1.4 ps (R29), TNS 0 | R27 (RTL d716048, flow 5d9f5e5), R29 (RTL fa710cb) | met |
| Core clock at SS, after the clock tree | 1.0 ns | base setup WNS +11.4 ps (TNS 0) on placement estimates, hold -78.1 ps at FF before its repair at the global route (R27); blk +8.0 ps (TNS 0), hold -162.2 ps before its repair (R29) | R27, R29 | met |
| Clock skew after the tree, core clock | port registers within sign-off's rule (5% of the period, 50 ps) | base on estimates: registers 364.1 to 546.0 ps at SS (181.9 ps), port registers -26.5 to +47.6 ps from the mean; the balancing still leaves more branches beyond its tolerance after each pass (19, 51, 110, 162) | R17 | met on estimates; judged on routed wires below |
| Core clock at SS, global route | 1.0 ns | base setup WNS +10.9 ps (TNS 0), hold at FF +11.2 ps with 8,868 hold buffers (1,459 hold endpoints before repair) (R27); blk +4.9 ps (TNS 0), hold +14.6 ps with 7,633 hold buffers (1,585 endpoints) (R29). Both end with no pin over 272 ps | R27 (RTL d716048, flow 5d9f5e5), R29 (RTL fa710cb, flow of R28) | met |
| Clock skew on routed wires, core clock | port registers within sign-off's rule (5% of the period, 50 ps); 40 ps on the global route | current RTL, sign-off's extraction: base (R28, final) within 47.1 ps of the mean at SS (0 of 2,539 over; worst `g_rx[15].u_link_rx.g_slot[5].fields[49]_reg`, behind a slot clock gate that a clock repeater delays by about 5 ps), 34.3 ps at TT, 27.6 ps at FF; the project's `make check_clocks` reads 51.8 ps there on the flow's extraction and fails. blk (R29) 70.7 ps at SS (21 of 2,541 over; worst `g_rx[12].u_link_rx.pin_header[15]_reg`), 52.7 ps at TT (20 over), 42.8 ps at FF, after its global-route stage had read +68.1 ps; `make check_clocks` reads +76.3 ps. RTL d716048's blk (R28): 45.4 ps at SS. Frozen RTL: base 33.3 ps (R23) | R28 (base), R29 (blk) | met on base by sign-off, missed by the project's check; missed on blk |
| SRAM clock on its bank's branch, early | lead on the bank's registers | every SRAM ahead of its bank on the global route: base by 1.9 to 51.2 ps (R27), blk by 15.6 to 51.2 ps (R29) | R27, R29 (`route_global_clocks.rpt`) | met at the global route |
| Lookups per cycle, workload | >= 4.0 | 4.203 on base and 4.160 on blk (RTL); sign-off's bench on blk's RTL 4.244 (R29); 4.22 on the final netlist of R17, before the RTL changes | `make bench`, e7b403f (RTL fa710cb) | met (RTL) |
| Go or hold answer latency | <= 8 cycles | 8 on both revisions | `make bench`, e7b403f | met (RTL) |
| Testbench runs on RTL | all pass | 12 of 12 on base and on blk, 6.8 s and 10.0 s together (idle machine) | `make bench`, cee1cdf | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | base: 28 of 30 and 19 of 20; blk: 27 of 30 and 19 of 20 (survivors listed with their reasons in the Verification document, mutants) | `signoff run --only mutants,bench,coverage` on a3bb4c4 (RTL fa710cb), both revisions, and `--only lock,design,bench,mutants,coverage` on cee1cdf, the same figures and survivors; blk's full sign-off of R29 gives the same 27 of 30 | met |
| Coverage | listed misses | 99.9% of lines, 98.7% of branches | full sign-off run on R17 | met (5 points listed in the verification document) |
| Cells, base | about 48,000 | 94,316 synthesized (`synth_summary.json`) | R27, RTL d716048 | missed (sizing kept at 8 banks, see specification section 4) |
| Cells, blk | about 52,000 | 101,022 synthesized (`synth_summary.json`) | R29, RTL fa710cb | missed (as base) |
| Clock trees, blk | as base | current RTL, routed and extracted (sign-off, R29, before any clock repeater): port registers 70.7 ps from the mean at SS (above); clock slew at TT 62.4 ps at 9 of 17,580 pins against 60 ps. Frozen RTL (R16): port registers up to 152.0 ps from the mean | R29 | missed (port registers, clock slew at TT) |
| SRAM macros | 16 | 16 | P05 | met |
| Utilization, base | 44% | 43.7% at the floorplan, 52.8% on the final database (repeaters, repair and hold buffers) | R17 (`make check_floorplan`) | met at the floorplan |
| Utilization, blk | about 48% | 46.6% at the floorplan, 51.3% placed | C09 (`make check_floorplan`) | met |
| Outline | 44% utilization at 1.5:1 on the base netlist of the frozen RTL | die 251.856 x 168.750 um (42,500.7 um2) from 12,887.4 um2 of standard cells in 94,048 cells (`make outline`); R08 and before were built on 250.722 x 167.940 um | synthesis of commit 5cb9c17's RTL with the flow of 7962c64 | set; P07 and P08 are placed on it |
| SLVT share | <= 28% of cells | base: 15.4% of the 278,405 cells of R20's final database (fill included); blk: 19.1% of placed cells (C09) | `make check_floorplan`, R17 and C09 | met |
| Keep-out, pin sides, macro orientation, chains, layers | floorplan targets; the keep-out free of the block's metal on M1 to M7 | all pass on R17's final database: no shape of the 107,868 routed nets in the keep-out or its halo, 2,824 pins on their sides, 16 chains (longest 1,131), placed utilization 52.8%; rails: at most 10.8 um between via stacks (`make check_rails`) | `make check_floorplan`, `make check_rails`, R17 final database | met |
| Routing overflow at global route | 0 | base 0 and blk 0 on every incremental route of the stage; no clock net over three times its HPWL on either (blk had 12 in R26) | R27 | met |
| Scan shift through every chain | all chains at their length | 16 of 16 chains on the final netlist of R17's base (1,331 shift cycles, 267 s) | `make scan_shift`, R17 base | met |
| No unknown control output after reset | none | none on the final netlist of R17's base | `make reset_sim`, R17 base | met |
| SRAM power | at least 3 mW each with the limits' top-up | 2.83 to 2.85 mW each from Liberty on the workload (power/instances.tsv), 3.03 to 3.05 mW with the 0.2 mW top-up | sign-off power, full run on R08, c2f4262 | met |
| Static IR drop | <= 3% per rail | current RTL: base VSS 2.64% (18.5 mV) and VDD 1.79% (12.5 mV), both at `sram_clock_buffer_3` (R28, final); blk VDD 2.56% (17.9 mV) and VSS 2.40% (16.8 mV) (R29) | full sign-off runs of R28 (base) and R29 (blk) | met on both |
| Detailed routing, ECO, GDS | no DRC marker | current RTL: base's slew ECO (200 buffers and 4 clock repeaters on R27's route) routed in full with no marker (1 h 55 min, 39.5 GB), then the Vt-swap ECO (152 swaps) (R28); blk's route of its global route has no marker after 8 passes (2 h 3 min, 43.3 GB), followed by the Vt-swap ECO alone (843 swaps) (R29). Sign-off's drc, lvs and routing pass on both | R28 (base), R29 (blk) | met |
| Core clock at SS and hold at FF, routed and extracted | 1.0 ns, no negative slack in any mode or corner | current RTL, sign-off: base setup +6.1 ps at SS, hold +0.8 ps at FF (the receive-link path that the Vt-swap stage's hold round mended), +11.0 ps at SS (R28); blk setup -45.9 ps at SS (34 of 36,540 endpoints, TNS -593.3 ps, from bank 6's `report_final_reg` to host link 2's request registers, with the launch clock 120 ps after the capture clock), +175.7 ps at TT, hold met (+2.2 ps at FF), after its Vt-swap ECO alone (R29) | R28 (base), R29 (blk) | met on base; missed on blk |
| Slew and capacitance, routed | Liberty's and the SDC's limits | current RTL, sign-off: base 0 pins over 320 ps in both modes at every corner (worst 294.3 ps at SS); clock slew at TT 50.9 ps against 60 ps (R28). blk before its slew ECO: 19 pins over 320 ps at SS and FF, 18 at TT (worst 353.9 ps at SS, drivers without a faster variant), clock slew at TT 62.4 ps at 9 pins (R29) | R28 (base), R29 (blk) | met on base; missed on blk |
| Final netlist against the RTL (sign-off rtl) | every output, register and SRAM input equal | every item passes on the final netlist of R17; equiv, structure and gatesim pass too | full sign-off run on R17 | met |
| Outline and pins of both revisions | identical | `make compare_revisions` on the final databases of R17 (base) and R16 (blk): REVISIONS MATCH (2,826 pins with 2,985 shapes, 16 macros, one blockage and seven obstructions each, 0 differences); on blk's final database of R29 against base's placed database of `make ci` at e7b403f (base's final database of R28 is no longer in the build folder): REVISIONS MATCH, 0 differences; its failing case (one pin moved by a track) fails as it must | R17, R29, CI | met |
| Sign-off (`signoff run`) | SIGNOFF PASS on both revisions | current RTL: base **SIGNOFF PASS** (R28, `-j 12`, about 3,130 s, 28 checks passed); blk **SIGNOFF OPEN** (R29, `-j 12`, 2,518 s): 25 passed, slack, clocks and electrical open with the figures above, each on `signoff/pending`. `runs/signoff.csv` holds base's R28 and blk's R29 figures | full sign-off runs of R28 (base: RTL d716048, whose base netlist equals fa710cb's; flow 8f51b63) and R29 (blk: RTL fa710cb, flow c2a9d79) | met on base; missed on blk |

Base is **signed off** on the current RTL (SIGNOFF PASS, R28: RTL
d716048, flow 8f51b63, figures from sign-off's report of that run). blk
is **not signed off** (R29: SIGNOFF OPEN, RTL fa710cb, flow c2a9d79). `signoff/pending` lists every
open item with its reason.

## What is closed and what is open

Closed:

- Specification (`doc/`): interface, microarchitecture, registers, floorplan
  (with the clock trees), model, verification, netlist checks, design review
  of both review rounds.
- Murphi models of the message protocol and the bank pipeline (`make model`,
  25 configurations, about 15 minutes, outside CI).
- SAT proof that the line hash is one to one at 7 to 10 banks
  (`make prove-hash`), with a broken hash kept as a failing case.
- RTL of both revisions: 16 links, 8 banks, 16 SRAMs, crossbars, egress,
  registers, and in `blk` the split and merge of Blk forms.
- Self-checking testbench and reference model: 12 runs, all passing on both
  revisions; mutants and coverage at their bars.
- Flow through detailed placement (placed timing met) and clock trees with
  the project's branch balancing and SRAM clock buffers.
- The first full pass of base: scan, clock trees, global and detailed
  routing, fill, GDS and one full sign-off run in both modes at SS, TT and
  FF (R08: SIGNOFF OPEN, every miss in `signoff/pending`).
- The project's checks, each with a failing case: floorplan
  (`make check_floorplan`), clock trees (`make check_clocks`), scan shift
  (`make scan_shift`) and reset (`make reset_sim`).

Also closed since the first full pass:

- Sign-off's rtl check on a netlist of the frozen RTL (L01), with the
  synthesis that keeps one register per array word and bit.
- The monitor's keep-out is free of the block's metal (obstructions on M1
  to M7 with a 0.5 um halo), and `make check_floorplan` finds any cell, pin,
  strap or routed wire inside it, with a failing case.
- The power grid with a two-row SRAM halo and M5 straps every 10.8 um
  (pitch derived from R08's VDD drop); `make check_rails` passes on both
  revisions' grids.
- Hand-off views (`make views`), the integration notes on the frozen
  outline, the revision note (Revisions document) and the comparison of the
  two revisions' layouts (`make compare_revisions`, in CI with its failing
  case).
- The detailed route of base on the new grid ends with no marker (R15:
  8 passes, 2 h 44 min at 12 threads, 42.9 GB), and sign-off's routing,
  drc and lvs pass on it, as do rtl, equiv, structure and gatesim on its
  final netlist.
- The global route converges without overflow in 5 to 8 minutes (R14,
  R15), and setup is met at the global route (+9.9 ps, R15).

- blk is routed to the end as well (R16: no marker after 9 passes, 3 h
  32 min, 43.6 GB), its final database passes the floorplan, rail, scan
  shift and reset checks, its views are written, and its outline, pins,
  macros and keep-out match base's exactly (`make compare_revisions` on
  both final databases).
- The project's checks pass on R20's final base database and netlist: `check_floorplan`, `check_clocks`, `check_rails`, `scan_shift` and `reset_sim`.
  Base's hand-off views are written from R20's final database.

- Base's clock trees hold on routed wires (R17): register leaves with
  repeaters, trunks without a spacing rule, and the port-register trim on
  the global route, with every round routed in full. Sign-off's clocks
  check passes every item, hold is met in both modes at every corner, and
  the static drop is within 3% on both rails with the channel straps. The
  detailed route ends with no marker in 1 h 47 min.
- blk's mutant check passes with the Blk bench cases (26 of 30, 19 of 20).

- Base's data slew is within the limit in both modes at every corner
  (R23): the slew ECO buffers every net of 16 loads or more over 220 ps
  and every other net over 285 ps, from the drift that R22's full route
  showed, and routes the block again; `make test_eco_split` is its
  failing case, seen to fail.
- Base meets setup and hold in both modes at every corner after sign-off's
  extraction (R20): R17's route with the Vt-swap ECO, 528 cells swapped to
  SLVT and no wire changed. Hold is repaired on the global route's
  parasitics from now on (blk's stage ends with hold met, probe R18p).

- Base on the current RTL is signed off (R28): the slew ECO with four
  clock repeaters (`flow/eco_clock.tcl`, for the clock slew rule at TT)
  routed in full with no marker, then the Vt-swap ECO with its new hold
  round; `make test_eco_split` covers a clock repeater on the wrong net as
  well, seen to fail as it must.

Also closed on the current RTL:

- blk's Blk forms (fa710cb): a form that waits for a credit that its host
  withholds no longer stops the forms of its device link to other hosts;
  the bench's `credits` run holds the case, and it fails on the RTL before
  the change. Base's synthesized netlist is unchanged by it.
- The mutant check meets its bar on both revisions (base 28 of 30, blk 27
  of 30, 19 of 20 in control logic on each), with the read-slot rounds of
  the bench's `latency` run.
- The bench's `core_reset` run resets the core right after every host
  allocated a line in every bank, and then checks set 0 of every bank with
  the tags of those lines (cee1cdf). A held-write flag of the banks that
  leaves reset at 1, made by hand in a copy of the RTL, fails it on both
  revisions; every other run passes with that change (Verification
  document, mutants).
- blk is laid out again on the current RTL (R29): placed, clock trees and
  global route with setup and hold met, a detailed route with no marker,
  and 25 of sign-off's checks pass on it, drc, lvs, routing, ir, rtl,
  equiv, gatesim, bench, coverage and mutants among them, with hold met at
  every corner (R29: SIGNOFF OPEN, the rest listed below).

Open, in the order they will be worked:

1. blk on the current RTL is not signed off (R29: SIGNOFF OPEN, every
   miss on `signoff/pending`). It has had only the Vt-swap ECO on its detailed route: setup
   -45.9 ps at SS (34 of 36,540 endpoints, TNS -593.3 ps, from bank 6's
   `report_final_reg` to the request registers of host link 2, whose launch
   clock arrives 120 ps after the capture clock, with every cell between
   them SLVT already), data slew over 320 ps at 19 pins at SS (drivers with
   no faster variant), clock slew at TT 62.4 ps at 9 pins, and port
   registers 70.7 ps from their mean at SS (21 over the 50 ps rule, 20 of
   them receive link 12's `pin_header` registers on one leaf net,
   `clknet_leaf_209_core_clk_regs`; the global-route stage read +68.1 ps
   and went on, with its port-register trim short of 3 late branches that
   have no earlier tap). Its slew ECO
   (227 buffers and 11 clock repeaters, decided on R29's route) needs its
   full route (about two hours at 40 GB), then the Vt-swap ECO and a
   sign-off run. The port-register skew and the skew on the worst setup
   paths are the clock tree's, which neither ECO changes: they need the
   trim to reach the late branches, or the stage to stop on them, and a
   new layout.
2. The clock repeaters move the clock gates behind them: on base the
   repeater of `clknet_leaf_26_core_clk` (a net at 55.1 ps, under the
   rule) delayed three slot gates of receive link 12 by 15.7 ps and took
   hold there to -2.9 ps at FF after the route, which the Vt-swap stage's
   new hold round mended (R28). The stage does not yet weigh hold before
   it places a repeater.
3. The project's clock check (`make check_clocks`) fails on both final
   databases: on base's of R28 the port registers reach +51.8 ps above the
   mean at SS on the flow's extraction, against the 50 ps rule, where
   sign-off's own extraction reads 47.1 ps and passes; on blk's of R29
   they reach +76.3 ps (sign-off: 70.7 ps, item 1) (R29's record).
4. The global route's estimates are optimistic for the detailed route:
   on base the long nets' slew comes out about 1.3 times higher and setup
   57 ps lower after it (R26, R27), and on blk setup 69 ps lower (R29:
   +4.9 ps at the global route, -63.9 ps on the route's extraction). The
   margin is not yet calibrated to the extraction, so every route still
   needs the slew ECO's second full route.
5. Hold buffers: 8,868 on base (R27) and 7,633 on blk (R29): the misses
   before repair are local skew of up to about 100 ps at FF, so each
   endpoint takes a chain.
6. Size: 94,316 synthesized cells on base and 101,022 on blk against the
   plan's 48,000 and 52,000 (the receive links and banks are about twice
   their plan, Microarchitecture document).
7. `make signoff` has not run end to end, no release is tagged, and no
   hand-off views of the current RTL are written (`make views`; the latest
   are of the frozen RTL: base R23, blk R16). One
   revision takes about 1 h to its global route, two detailed routes of
   about two hours at 40 GB each (the route and the slew ECO's route, one
   at a time for memory) and a sign-off run of about one hour, so both
   revisions take more than eight hours on one machine.
8. Base's final database of R28 is no longer in the build folder (the
   machine was replaced during R29). Its sign-off record stands, and the
   next `make VARIANT=base` rebuilds it from synthesis with the current
   flow, whose Vt-swap stage now checks its swaps after the hold round
   (c2a9d79); that rebuild has not been run.

## RTL freeze

The RTL was frozen at commit 5cb9c17 and changed since in three commits,
each for a defect that a bench case now shows on the RTL before it:

- aeae7b3: a device link reserved a BISnp credit for a younger BISnp of a
  set while the older one of its set waited for it, and the link stopped.
  Only a slot that waits for no older lookup of its set now asks for a
  credit.
- aeae7b3 and d716048: an AHB transfer at the first or second edge after
  `ahb_hresetn` rises was answered OKAY and dropped. The slave's registers
  now leave reset on the pin, which the fabric releases synchronously, and
  `ahb_hresetn` is timed as an `ahb_hclk` input.
- fa710cb (blk only): a BISnp Blk form took ownership of its device link
  before it held its host's BISnp credit, and while it waited for a credit
  that its host withheld, every other form of that link, to any host,
  waited with it. A form now requests its credit while it waits, and owns
  the link only once it holds it. The bench's `credits` run holds the case
  (a form to a host that withholds its only credit, then a form to another
  host that must arrive within 60 cycles). The change lies under
  `BIR_BLOCK_BI`: base's synthesized netlist of fa710cb is equal byte for
  byte to that of d716048, so base's layout of R28 stands.

Every layout figure before R27 is of the frozen RTL, including base's
first signed-off database (R23); base's sign-off of R28 is of the current
RTL, and blk's of R29. From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit. Coverage runs
in CI (`make ci`).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
SymbiYosys or Yosys `sat`, Icarus Verilog 13 and KLayout for the netlist checks and the GDS, and, outside CI, `rumur` (Debian package) for
the models. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make ci` |
| `make ci` | for both revisions: sign-off lock, design, bench, mutants and coverage, flow through global placement and early sign-off on the placed database; then floorplan, rail and single-pin checks and the failing cases of each and of the revision comparison; hash proofs. The steps run side by side, each into `build/ci/STEP.log`, and the log of a failed step is printed at the end |
| `make bench` | every testbench run on both revisions |
| `make place VARIANT=base` | synthesis through detailed placement into `build/flow/base` |
| `make cts` (clock trees with leaf repeaters, balancing, scan order, repair), `make scan_hold`, `make route_global` (clock nets on M4 to M7, port-register trim with a full route each round and its unloaded buffers dropped, repair including hold, then the design again, slew to 15% under the limit, and up to two rounds that split each net with a pin still over that margin by one buffer; the stage fails on a net with a single pin), `make route_detail`, `make finish`, `make gds` | the later stages, each from the checkpoint of the one before |
| `make views VARIANT=...` | hand-off views of one revision: GDS, LEF abstract with the keep-out left open, Liberty and SPEF at SS, TT and FF (each corner in a session of its own), netlist, SDC of each mode (Integration Notes); built from R23's base in 10 min 45 s (its ECO stages run by hand from R17's route) |
| `make compare_revisions` | compares the final databases of base and blk (die, core, every pin's layer and shape, macros, keep-out) and fails on any difference; `make test_compare_revisions` runs its failing case (one pin moved by a track) |
| `make image` | picture of the routed block (`reports/final.png`) |
| `make eco_split`, `make eco_vt`, `make eco_repair`, `make eco` | the ECO stages on the routed database, in this order after `make route_detail`: `flow/eco_split.tcl` acts only on a route with a pin over 312 ps (2.5% under the limit; otherwise `eco_split_apply.tcl` writes the route unchanged and routes nothing); it then finds the nets whose worst load slew on the extraction is over 220 ps with 16 loads or more, or over 285 ps with fewer (the drift of R22's full route), and decides one buffer for each; `flow/eco_clock.tcl` then decides a repeater, of the leaf buffer's master at the centroid of the far sinks, for each clock net with a sink over 55 ps at TT (sign-off's rule is 60 ps); `flow/eco_split_apply.tcl` inserts both, legalizes them with every other cell locked and routes the block again from its guides (`5_5_eco_split.odb`; `ECO_SPLIT_ROUTE=incremental` routes only the changed nets, which left router markers in R21); `flow/eco_vt.tcl` then swaps slew drivers and setup-path cells to their SLVT variant and cells on paths under 2 ps of hold to their RVT variant where setup keeps 5 ps, which leaves every wire valid, and writes the swaps, which `flow/eco_vt_apply.tcl` makes on the router's database (`5_4_eco_vt.odb`, the default input of `make finish`). `flow/eco.tcl` and `flow/eco_route.tcl` (resizer repairs on the extraction, then a full route, `5_3_eco.odb`) are optional: `ECO_SPLIT_INPUT=5_3_eco.odb` starts the slew ECO from them. `make test_eco_vt` and `make test_eco_split` are the failing cases of the two stages' own checks (a swap to a larger cell; a slew buffer and a clock repeater whose load pin is on another net) |
| `python3 scripts/structure_allow.py > signoff/structure_allow.toml` | regenerates the structure check's list of header and AHB bits that the interface leaves constant or unread |
| `make route_detail ROUTE_END_ITER=1` | the detailed route, stopped after the router's second pass (default: 64 passes) |
| `make check_lone_pins` | fails on any signal net with a single pin (a driver without a load stops the detailed router with DRT-0222) on the global route's database or on `CHECK_ODB`; the global-route stage makes the same test before it writes; `make test_check_lone_pins` runs its failing case (every load of one cell output disconnected) |
| `make check_floorplan`, `make check_clocks`, `make check_rails`, `make scan_shift`, `make reset_sim` | the project's checks of the floorplan (utilization, keep-out free of cells, pins, straps and routed wires, pin sides, macros, chains, layers, SLVT share; `CHECK_ODB` names another database), the clock trees, the power grid's rail via stacks and the final netlist; `make test_check_floorplan`, `test_check_clocks`, `test_check_rails`, `test_scan_shift`, `test_reset_sim` run their failing cases |
| `python3 scripts/guide_usage.py GUIDES TECH_LEF OUT.png` | routing-cell usage map of a global route, by layer (the pictures `runs/img/*_route_usage.png`) |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | the release run: both revisions to GDS and views side by side, `signoff run` on each, the project's checks on each final database and `make compare_revisions`; a detailed route and a sign-off run take turns under one lock (memory); results in `build/release/results.txt`. Not yet run end to end |
| `signoff run signoff/bir_slice.toml -D variant=base` | the full sign-off of one revision; with `--record` it writes its figures to `runs/signoff.csv` (generated by sign-off) |

The steps of `make ci` run side by side within 15 cores: the function
groups of both revisions with `-j 6` each, the two flows through global
placement and the hash proofs, then each revision's early sign-off with
`-j 6` once it is placed, beside the floorplan checks. blk's flow and its
early run are the longest chain. On this machine, beside a detailed route
and a global route, all eight steps passed in 1,031 s (commit 91cb43b).

`build/` is a link to a folder under `/var/cache` on the development
machine. A stage reruns when the content of its inputs changes.

## Runs

`runs/runs.rst` holds the table of runs, and each run that decided something
has its own record in `runs/`.
