# M3 capacitance about 60% above any fit, appended to the flow's layer RC
set_layer_rc -layer M3 -resistance 3.2E-02 -capacitance 2.5E-01
