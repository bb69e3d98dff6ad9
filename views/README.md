# Hand-off views of realgar_msu

The abstract and the timing models that the parent's flow reads. They are
generated, never edited: `make views` writes every view of a run's final
database into `build/views/`, and `make views-commit VIEWS_RUN=rNN` copies
the three below into this folder and names the run, the database's hash
and the commit in the line below. The two Liberty files also carry that
header as a comment; the LEF abstract carries none, since sign-off's
`[[rebuilt]]` entries (signoff/realgar_msu.toml) compare it as text with
the one that `make views` writes in `build/views/`, and a clean checkout's
has no header.

Committed from: run r27, database build/flow/6_final.odb (sha256 3acd45a72e064837), copied at commit 41e19c689d08.

views-commit rewrites the line above. It copies the views of a final
database only (`6_final.odb`), and only while that database still has the
hash that the views were made from.

## Files

| file | what it is | target |
|---|---|---|
| realgar_msu.lef | LEF abstract: the L outline (an OVERLAP polygon), obstructions over the L only on every layer, the notch free; each signal pin with its layer and shape; VDD and VSS as their M9 straps | views-lef |
| realgar_msu_ss.lib | Liberty timing model at SS (0.63 V, 100 C) | views-lib-ss |
| realgar_msu_ff.lib | Liberty timing model at FF (0.77 V, 0 C) | views-lib-ff |

`make views` also writes, into `build/views/` only: the GDS as the flow
streamed it (views-gds), the netlist without and with supply pins
(views-netlist), the parasitics at SS and at FF (views-spef-ss,
views-spef-ff) and the constraints of each mode as read on the database
(views-sdc: func, bist, shift). The kit has one set of extraction rules
(`rcx_patterns.rules`), so the SS and FF parasitics are the same figures;
each is extracted in a session of its own all the same.

## How the models are made

Each model is written by `write_timing_model` in an OpenROAD session that
loads one corner only (with both corners loaded, the fast model would take
the slow clock arrivals and hide hold), from the final database, that
corner's extracted SPEF and the functional constraints, with the clocks
propagated through the block's trees. The constraints' `set_driving_cell`
and `set_load` are skipped while they are read: the timer would count the
clock port's driving cell into every arc and the 10 fF load into the
clock-to-output tables, and the parent drives and loads the ports itself.

A model holds, for every port:

* inputs: a setup and a hold arc to the rising edge of `clk` or `rclk`,
  rise and fall, each a single value (the worst over the registers that the
  pin reaches): the data delay from the pin less the clock's delay to the
  register, plus the register's setup or hold time;
* outputs: one clock-to-output arc from the rising edge of the launching
  clock, a table over the parent's load;
* `clk` and `rclk`: the trees' insertion delay as min and max clock tree
  path arcs;
* `rst_n` and `rrst_n`: a setup arc each, from the one clock period that
  `set_max_delay` gives them; no hold arc, as the constraints leave hold of
  these asynchronous inputs out.

`make check-models` (checks/models.mk) compares every arc at both corners
with flat timing of the same database and SPEF (within 2 ps for setup and
hold, 6 ps for clock to output) and with the port budgets of doc/spec.rst,
and prints what the models leave out, as measured on that database, into
`build/views/checks/models_ss.txt` and `models_ff.txt`.

## What the models leave out

* On-chip variation. `write_timing_model` sets the constraints' derates
  aside (5% early and late on cells and nets, 10% on the SRAMs, which have a
  typical view only), so every arc is the nominal delay at its corner.
  check-models prints how far the derates move the flat arcs.
* The rclk window. The constraints give `rclk` a source latency of 0 to
  80 ps (SS) or 0 to 50 ps (FF) after `clk`; the models leave it out, as the
  parent times its own divider. The parent must still keep `rclk` inside
  that window (doc/integration.rst).
* Clock uncertainty. The arcs carry none; the parent applies its own.
* The input slew. Setup and hold are single values, timed with an ideal
  edge at the pin: the parent's driver slew at the pin changes the block's
  first gate delay, which the models do not follow.
* An early clock-to-output arc. Each output has one clock-to-output arc,
  the latest arrival; a parent's hold check against an output reads that
  latest arrival, so hold at the top is optimistic by the difference
  between the latest and the earliest arrival at the pin. check-models
  prints the largest such difference and the output hold margin against the
  budgets with the flat earliest arrival.
* The block's wire from each output buffer to its pin. The clock-to-output
  table is the buffer's delay into the parent's load alone, so it reads a
  few ps earlier than flat timing with the same load; check-models allows
  6 ps.
* The other modes. The models are of the functional mode; bist and shift
  have their constraints (views-sdc) but no model. The scan ports are
  timed as the functional constraints time them, with `scan_en` and
  `scan_mode` held low.
* Power. The models have no leakage or switching power.
