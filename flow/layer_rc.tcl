# Wire R (kohm/um, kohm a via) and C (fF/um) of stixel, fitted to OpenRCX
# Written by scripts/fit_rc.tcl (make rc-fit) on 2026-12-23 at commit cd30229
# from build/flow/results/5_4_route.odb.
# Source it after the platform's setRC.tcl, whose values stand for the layers not listed.

set_layer_rc -layer M2 -resistance 4.0884e-02 -capacitance 1.5283e-01
set_layer_rc -layer M3 -resistance 3.3396e-02 -capacitance 1.6736e-01
set_layer_rc -layer M4 -resistance 2.0612e-02 -capacitance 1.8340e-01
set_layer_rc -layer M5 -resistance 1.8982e-02 -capacitance 1.9790e-01
set_layer_rc -layer M6 -resistance 1.2222e-02 -capacitance 1.2487e-01
set_layer_rc -layer M7 -resistance 1.2345e-02 -capacitance 1.9313e-01
set_layer_rc -via V1 -resistance 1.7509e-02
set_layer_rc -via V2 -resistance 1.7755e-02
set_layer_rc -via V3 -resistance 1.7748e-02
set_layer_rc -via V4 -resistance 1.2267e-02
set_layer_rc -via V5 -resistance 1.7943e-02
set_wire_rc -signal -h_resistance 2.0955e-02 -v_resistance 2.8245e-02 \
  -h_capacitance 2.0065e-01 -v_capacitance 1.7794e-01
set_wire_rc -clock -h_resistance 1.8707e-02 -v_resistance 2.5666e-02 \
  -h_capacitance 1.8503e-01 -v_capacitance 1.3247e-01
