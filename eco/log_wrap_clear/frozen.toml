[frozen]
start = "build/trc_top/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "V1", "V2", "V3"]
reason = "release 2.1 changes the top in metal alone: spare cells and a revision tie are reconnected on M1 to M4 and their vias"
