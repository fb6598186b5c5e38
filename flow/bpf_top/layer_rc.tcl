# Top-level wire estimate

# Fit the layers to the extracted top
# The platform's values are fitted on small blocks, and on the routed top
# (run top 8) they read Metal5 at 0.086 fF/um where extraction gives 0.22,
# which missed a quarter of the wire capacitance and read setup 0.66 ns and
# hold 0.32 ns better than extraction. These come from a least-squares fit of
# each net's extracted capacitance against its global-route length per layer.
set_layer_rc -layer Metal2 -resistance 4.8E-04 -capacitance 1.52E-04
set_layer_rc -layer Metal3 -resistance 5.9E-04 -capacitance 1.96E-04
set_layer_rc -layer Metal4 -resistance 6.3E-04 -capacitance 1.52E-04
set_layer_rc -layer Metal5 -resistance 6.5E-04 -capacitance 2.20E-04
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-02
}
set_wire_rc -signal -resistance 5.9E-04 -capacitance 1.93E-04
set_wire_rc -clock -resistance 6.4E-04 -capacitance 1.86E-04
