# ============================================================================
# check_topmetal2.drc: TopMetal2 space beside wide lines (kit rule TM2.bR)
# ============================================================================

# The kit's rule: TopMetal2 lines stand at least TM2_bR apart where one of
# them is wider than TM2_bR_w over a parallel run of more than TM2_bR_cr,
# outside inductor regions. The values are read from the kit's rule table.
# The kit's own deck writes the rule as a separation from the layer's wide
# part with shielding on, so a wide line's own edge, which lies on both
# layers, shields the facing line: it passes two 10 um rings 4 um apart.
# This check runs the same separation with shielding off.
#   klayout -b -r check_topmetal2.drc -rd input=GDS -rd topcell=CELL
#       -rd report=LYRDB -rd rules=JSON -rd threads=N

require 'json'

rules = JSON.parse(File.read($rules))['drc_rules']
space  = rules.fetch('TM2_bR').to_f
width  = rules.fetch('TM2_bR_w').to_f
length = rules.fetch('TM2_bR_cr').to_f

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
flat
threads(($threads || 1).to_i)

topmetal2 = polygons(134, 0)
inductor  = polygons(27, 0)
puts "TopMetal2 polygons: #{topmetal2.count}"

lines = topmetal2.not(inductor)
wide  = lines.sized(-width / 2.0).sized(width / 2.0)
puts "TopMetal2 parts wider than #{width} um: #{wide.count}"

pairs = topmetal2.sep(wide, space.um, projection_limits((length + 0.001).um, nil), transparent)

# Two wide lines give each pair twice, once from either side
seen = {}
pairs.data.each do |pair|
  first  = pair.first.bbox
  second = pair.second.bbox
  key = [first.to_s, second.to_s].sort.join(' ')
  next if seen[key]
  seen[key] = true
  centre = pair.bbox.center
  distance = pair.distance * 0.001
  printf("  TM2.bR  %.2f um apart at (%.2f, %.2f)\n", distance, centre.x * 0.001, centre.y * 0.001)
end
pairs.output('TM2.bR', "Min. space of TopMetal2 lines if one is wider than #{width} um " \
             "and the parallel run is more than #{length} um: #{space} um (shielding off)")
puts "TM2.bR violations: #{seen.size}"
