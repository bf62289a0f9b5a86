# Placement-estimate clock wire R (kohm/um) and C (fF/um), fitted to global route
# Written by scripts/fit_clock_rc.tcl on 2026-12-24 at commit 42e786e
# from 5_3_grt.odb of run 018.
# Source it after layer_rc.tcl, whose clock values it replaces.

set_wire_rc -clock -h_resistance 1.5898e-02 -v_resistance 2.0160e-02 \
  -h_capacitance 2.3003e-01 -v_capacitance 1.8789e-01
