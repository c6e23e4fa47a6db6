# resistance of the M8 and M9 straps, from the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Verilog keeps nets and instances in one namespace. insert_buffer numbers the buffer and its net
# from one count, so a net can take the name of a later buffer; such a net is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    error "pre_final: cannot rename net $name, $new_name exists"
  }
  $net rename $new_name
  incr renamed
}
puts "pre_final: $renamed nets renamed away from instance names"
