# Statistics partition: three metric SRAMs, no partitions inside
KIT_MACROS = fakeram7_64x21
