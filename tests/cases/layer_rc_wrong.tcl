# The correlation check must fail with M2 to M7 and both wire RCs at 100 ohm/um and 0.3 fF/um
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_layer_rc -layer $layer -resistance 0.1 -capacitance 0.3
}
set_wire_rc -signal -resistance 0.1 -capacitance 0.3
set_wire_rc -clock -resistance 0.1 -capacitance 0.3
