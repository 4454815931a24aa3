[frozen]
start = "build/trc_top/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 2.1 changes the top in metal alone: spare cells and a revision tie are reconnected on M1 to M4 and the vias V1 to V3, and every layer from V4 up stays that of release 2.0"
