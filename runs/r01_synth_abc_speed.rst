=======================================
r01: first synthesis, ABC speed script
=======================================

Commit 3fce11e (RTL as of that commit's parent state), ``make synth`` with the
platform's delay-oriented ABC script (``abc_speed``), 8 threads.

Yosys reduced the flat design to about 285,000 generic gates before mapping.
ABC then ran on the whole netlist in one process and had not finished after 45
minutes, so the run was stopped. Nothing was measured.

The ABC area script (``ABC_AREA = 1``) maps the same netlist in about ten
minutes and still maps for delay (``map -B 0.9``), so every later run uses it,
with the ABC buffers removed at floorplan and put back by ``repair_design``
(``REMOVE_ABC_BUFFERS = 1``). The real cause, the size of the netlist, is taken
up in r02.
