# Swiftlet-STB

Swiftlet-STB is the early-commit store buffer and 64 KiB four-way L1 data array of one core of a weakly ordered
server chip. Retired stores wait in a queue of 64 entries (address, byte mask and epoch in flops, data in two
64x64 register-file macros) and commit early into sixteen 256x128 single-port banks by read-modify-write. Two load
ports serve 128-bit words to the tag pipeline in four cycles. The L2 snoops, fills and evicts lines over a
credit-based channel, and a snoop that meets unordered stores is held and answered late, or NACKed at a
programmable timeout. A 16-entry acquire table replays load-acquires whose lines leave. The fetch team's 288-bit
fill bus crosses the block with its two pipeline stages. The block is built flat on ASAP7 for 900 MHz at SS,
0.63 V, 100 C.

![Placed block, run T4](doc/layout.png)

The placed block of run T4 (commit 8242771), drawn by `make picture` and reduced to sixteen colours: the banks in two rows with their read pins
toward the central channel, the store-data macros at the west edge, the pin channels with their ECO reserve.

## Targets and results

Figures are from the runs named. Nothing has been routed yet, so no figure below is a sign-off figure, and the
block is **not signed off**.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at SS | 1.111 ns, setup uncertainty 30 ps, 5% OCV | WNS +31.5 ps, TNS 0 after placement, ideal clocks | C1, 1007276 | met at placement; tree and routing not run |
| Hold at SS and FF | uncertainty 8 ps | +9.4 ps at FF after the first clock tree, placement estimate | K1, 5252351 | open until routed |
| Stores per kcycle | at least 990 | 1000 | `test=workload`, 1007276 | met |
| Loads per kcycle | at least 1980 | 2000 | `test=workload`, 1007276 | met |
| Load data latency | within 4 cycles | 4 (sampled 3 edges after capture) | `test=latency`, 1007276 | met |
| Snoop response latency | within 4 cycles unless held | 4 | `test=latency`, 1007276 | met |
| Cells | about 48,000 | 48,322 (SQ_DEPTH 64) | synthesis, 1007276 | met |
| Outline | rectangle 1.5:1, 52% utilization | core 293.76 x 196.56 um (1.495:1), 54.2% placed | C1, 1007276 | met at placement |
| Macro area | at least 22,939 um2 | 22,939.8 um2 (16 banks, 2 store-data macros) | floorplan, 8242771 | met |
| Pin sides | LSU west, L2 and register port east, fill bus north to south | floorplan check passes | T4, 8242771 | met |
| Signal layers | M1 to M7 | M2 to M7 set in the flow, nothing above M7 | T4, 8242771 | met at placement |
| Port budgets | the specification's input and output delays | early sign-off: sdc, constrained and exceptions pass | C1, 1007276 | met |
| Static IR drop | 3% per rail | not run | | open |
| Vt mix | SLVT at most 35% of cells | 3.2% SLVT after synthesis; repair may not use SLVT | synthesis, 1007276 | met at placement |
| Scan | 17 chains, none mixing clocks | 16 chains of 547 or 548 flops on `clk`, one of 34 on `reg_clk` | T4, 8242771 | stitched; shift simulation not yet in CI |
| Equivalence | netlist equal to the RTL | placed netlist proved equal | C1, 1007276 | met |

Figures marked as from a run rest on the kit's typical-only macro views, derated by 10%, and are estimates.

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the two protocol models, the full RTL at full
size, the self-checking testbench with its twelve runs, constraints for both modes, synthesis, the floorplan,
grid, scan swap and stitch and placement at 900 MHz, and the landing checks below.

The mutant check catches 29 of 30 drawn mutants and 19 of 20 in control logic, and coverage reaches 99.7% of
lines and 99.2% of branches (coverage from a sign-off function run on the RTL of 3465e08; the CI run on 1007276 passed the mutant check with the same single control survivor). The one control
survivor, `new_valid` stuck at 1 in the queue's `new_onehot`, only writes the fields of the free tail entry in
cycles without an accept, and the accept clears them, so no port can show it.

Open, each with its figure in `signoff/pending` where it has one:

- Routing, GDS and the whole sign-off run have not been run. A first clock tree (run K1) met setup by 1.8 ps and
  hold by 9.4 ps on placement estimates, but its macro clocks arrive only 5 ps early at FF instead of about 50.
- The plan's east region is left to the placer, which pulls its units west (run P1e).
- The locked planned size is 96,000 cells, twice the specification's 48,000.

## Building

Everything is rebuilt from the checkout by make. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, design, bench and mutants; synthesis and the flow through placement; the flow check on the placed database; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan check and its bad inputs |
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |
| `make synth`, `make place` | synthesis, and floorplan, grid, scan and placement |
| `make cts` | the clock tree on the placed database, with setup and hold repair (outside CI) |
| `make picture` | the layout picture of the placed block |

The project needs the `signoff` command for sign-off, Verilator, OpenROAD and the ASAP7 platform of
OpenROAD-flow-scripts, Python 3, and the four design tools named in [tools/README.rst](tools/README.rst), which
lists their versions and which one runs each step. The protocol models need `rumur` (`apt-get install rumur`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the simulation models of both macros |
| `tb/` | the testbench and its reference model |
| `model/` | the Murphi message and pipeline models |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the layout scripts (setup, floorplan, grid, placement, scan, clock tree, checks) and their make include |
| `tools/` | everything that names the design tools |
| `scripts/` | own checks: floorplan, flow, scan shift, CI driver |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | bad inputs that the own checks must reject |
