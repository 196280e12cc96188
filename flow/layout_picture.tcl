# Usage: PICTURE_ODB=placed.odb PICTURE_PNG=out.png openroad -exit -no_init layout_picture.tcl
# The GUI cannot write images here (GUI-0078), so the shapes go to KLayout's Python module for drawing.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set shapes_file [file rootname $::env(PICTURE_PNG)].shapes
set out [open $shapes_file w]

# OUTLINE, MACROS, CELLS, PINS AND TOP STRAPS
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  lappend outline [[$points get $index] getX] [[$points get $index] getY]
}
puts $out "die $outline"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  if {[string match TAPCELL* [[$inst getMaster] getName]]} { set kind tap }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9}} { puts $out "$layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]" }
    }
  }
}
close $out

set draw {
import sys
import klayout.db as db
import klayout.lay as lay

shapes, png = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = {"die": (0, 0x000000), "M9": (1, 0xd0d0ff), "M8": (2, 0xffd0d0), "cell": (3, 0x2f9e44),
          "tap": (4, 0x868e96), "macro": (5, 0x1c7ed6), "pin": (6, 0xe03131)}
layers = {kind: layout.layer(number, 0) for kind, (number, color) in styles.items()}
for line in open(shapes):
    kind, *values = line.split()
    values = [int(value) for value in values]
    if kind == "die":
        points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
        top.shapes(layers[kind]).insert(db.Path(points, 600))
    else:
        box = db.Box(*values)
        if kind == "pin":
            box = box.enlarged(800, 800)
        top.shapes(layers[kind]).insert(box)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
view.clear_layers()
for kind in ["M9", "M8", "cell", "tap", "macro", "pin", "die"]:
    number, color = styles[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 420)
}
exec $::env(PYTHON_EXE) -c $draw $shapes_file $::env(PICTURE_PNG)
file delete $shapes_file
puts "layout picture: $::env(PICTURE_PNG)"
