# Scawtite-TRG

include flow/flow.mk
