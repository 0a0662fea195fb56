source [file join [file dirname [info script]] stage_common.tcl]

# UNIT PICTURE
# Every cell in its unit's colour, with the macros, their pin edges, the M7
# channels and the ports, for the README. The colours are listed there.
read_db $::env(IN)
set units {
  u_seg_in       seg_in      {120 120 120}
  u_scanner      scanner     {40 90 200}
  u_ctx_pipe     ctx_pipe    {120 60 170}
  u_ctx_store    ctx_store   {200 60 150}
  u_steer        steer       {0 150 150}
  g_lane         packer      {60 160 60}
  g_pool         pool        {230 120 20}
  g_cpl          cpl_fifo    {200 170 0}
  reorder        reorder     {150 90 40}
  desc_out       desc_out    {20 20 20}
}
set palette {}
foreach { prefix name rgb } $units {
  dict set palette $name $rgb
}
set colors [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach { prefix unit rgb } $units {
    if { [string match "$prefix*" $name] } {
      dict set colors $name $unit
      break
    }
  }
}
write_layout_png $::env(OUT) [expr { [info exists ::env(WIDTH)] ? $::env(WIDTH) : 720 }] $colors $palette
puts "PNG wrote $::env(OUT) with [dict size $colors] cells coloured by unit"
