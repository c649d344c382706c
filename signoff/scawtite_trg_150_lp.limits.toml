# Scawtite-TRG low-power respin of the 150 MHz grade: its power goal
# Included beside the 150 MHz grade's limits, which hold every other bar.
kind = "block"
kit = "ihp-sg13g2"

# Power at the sustained workload, at most 120 mW (the grade drew 131.3 mW)
[[goal]]
figure = "power_mw"
max = 120
