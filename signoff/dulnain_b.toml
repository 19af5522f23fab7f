# Dulnain-SFR revision B, metal-only ECO on the release database

include = "signoff/dulnain_common.toml"
name = "dulnain_b"
design = "build/rev_b/design.json"

# The ECO's database; its netlist is checked against the synthesis of the patched RTL
[vars]
routed_db = "build/rev_b/pnr/final.odb"

[files]
synth = "build/rev_b/synth/results/ihp-sg13g2/dulnain/base/1_synth.v"
odb = "$routed_db"
gds = "build/rev_b/pnr/final.gds"

# Edge-case chip testbench, patched
[[extra_bench]]
top = "dulnain_edge_tb"
files = ["build/rev_b/tb/sfr_link_pkg.sv", "build/rev_b/tb/sfr_scoreboard_pkg.sv", "build/rev_b/tb/sfr_partner_pkg.sv",
         "build/rev_b/tb/link_partner.sv", "build/rev_b/tb/spi_master.sv", "build/rev_b/tb/dulnain_edge_tb.sv"]
plusargs = ["+test=registers", "+test=frames", "+test=replay", "+test=lanes", "+test=release", "+test=interrupt", "+test=tx_reset", "+test=core_release", "+test=test_reset", "+test=alternate_form", "+test=scan_enable"]

# Metal-only change of the release database
# The layers named here must not change. Metal1 to Metal5 and Via1 to Via4 are left out, because the ECO rewires on them.
[frozen]
start = "build/pnr/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Revision B is made in the signal metals Metal1 to Metal5 and their vias alone, so that it reuses the release's base layers and its grid on TopMetal1 and TopMetal2. Every cell stays where the release placed it, and the changed logic is wired from cells already in that database."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO changes the pins of 24 nets and routes no other net
[[goal]]
figure = "nets_rerouted"
max = 30
