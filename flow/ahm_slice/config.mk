# Slice partition: eight bank SRAMs, no partitions inside
KIT_MACROS = fakeram_256x128
TIMING_ECO = yes
