# Dulnain-SFR chip, implementation settings

include = "signoff/dulnain_common.toml"
design = "design.json"

# The routed database; the flow's routing stages point it at their own output
[vars]
routed_db = "build/pnr/final.odb"

[files]
synth = "build/synth/results/ihp-sg13g2/dulnain/base/1_synth.v"
odb = "$routed_db"
gds = "build/pnr/final.gds"

# Edge-case chip testbench
[[extra_bench]]
top = "dulnain_edge_tb"
files = ["tb/sfr_link_pkg.sv", "tb/sfr_scoreboard_pkg.sv", "tb/sfr_partner_pkg.sv", "tb/link_partner.sv",
         "tb/spi_master.sv", "tb/dulnain_edge_tb.sv"]
plusargs = ["+test=registers", "+test=frames", "+test=replay", "+test=lanes", "+test=release", "+test=interrupt", "+test=tx_reset", "+test=core_release", "+test=test_reset", "+test=alternate_form", "+test=scan_enable"]

# Edge-case chip testbench, repaired defects
# A second entry keeps each bench to the twelve runs that signoff takes.
[[extra_bench]]
top = "dulnain_edge_tb"
files = ["tb/sfr_link_pkg.sv", "tb/sfr_scoreboard_pkg.sv", "tb/sfr_partner_pkg.sv", "tb/link_partner.sv",
         "tb/spi_master.sv", "tb/dulnain_edge_tb.sv"]
plusargs = ["+test=spi_reset", "+test=first_comma", "+test=hold_stall", "+test=hold_credit", "+test=rearm_stall", "+test=resend_answers", "+test=link_reset_entry", "+test=expiry_ignored", "+test=double_discard", "+test=lost_window", "+test=rearm_ahead", "+test=credit_exact"]
