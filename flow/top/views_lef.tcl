# ==============================================================================
# views_lef.tcl : LEF abstract of the whole block
# ==============================================================================
#
# Environment:
#   VIEW_DB    final database of the level
#   VIEW_OUT   LEF file to write
#
# Every layer that the block uses is blocked over the whole die; the pins
# keep their shapes, the supply pins their M9 straps.

read_db $::env(VIEW_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
puts "views: $::env(VIEW_OUT) written"
