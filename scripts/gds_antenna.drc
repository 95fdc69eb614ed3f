# Antenna ratios on a streamed GDS, with the wires and gates inside blocks
# and SRAMs, which the flow's antenna check reads only as their LEF states:
#
#   klayout -b -r scripts/gds_antenna.drc -rd input=GDS -rd topcell=CELL \
#     -rd report=FILE.lyrdb [-rd threads=N] [-rd top_metal=met4]
#
# For li1 and each metal, with every layer up to it joined: the side area of
# that layer on a net (perimeter times thickness) over the gate area on the
# net, against the ANTENNADIFFSIDEAREARATIO of the platform's technology LEF.
# The diffusion of that rule is the source, drain and diode diffusion that the
# layers up to this one join to the net, so a driver or diode counts only
# from the metal that joins it. A net joined to a well or substrate tap is
# left out, as it carries no charge to a gate. Cut layers and poly are not
# checked. Layers above top_metal (met5 unless given) are left out. Prints
# one line per layer and the worst ratios; exits 1 on any ratio over its
# limit and 2 when a layer up to top_metal is missing from the GDS.

$threads = ($threads || 4).to_i
threads($threads)
deep
source($input, $topcell)
report("GDS antenna ratios of #{$topcell}", $report)

def drawn(layer, datatype, pin = nil)
  shapes = polygons(layer, datatype)
  shapes = shapes + polygons(layer, pin) if pin
  shapes
end

diff = drawn(65, 20)
tap = drawn(65, 44)
poly = drawn(66, 20)
licon = drawn(66, 44)
gate = poly & diff
# Source, drain and diode diffusion: diffusion outside the gates
sd = diff - poly

# [name, drawing, cut below it, thickness in um, PWL of the LEF's
# ANTENNADIFFSIDEAREARATIO as [diffusion area, ratio] points]
metal_pwl = [[0, 400], [0.0125, 400], [0.0225, 2609], [22.5, 11600]]
layers = [
  ["li1", drawn(67, 20, 16), licon, 0.1, [[0, 75], [0.0125, 75], [0.0225, 85.125], [22.5, 10200]]],
  ["met1", drawn(68, 20, 16), drawn(67, 44), 0.35, metal_pwl],
  ["met2", drawn(69, 20, 16), drawn(68, 44), 0.35, metal_pwl],
  ["met3", drawn(70, 20, 16), drawn(69, 44), 0.8, metal_pwl],
  ["met4", drawn(71, 20, 16), drawn(70, 44), 0.8, metal_pwl],
  ["met5", drawn(72, 20, 16), drawn(71, 44), 1.2, metal_pwl]
]

$top_metal = $top_metal || "met5"
last = layers.index { |l| l[0] == $top_metal }
if !last
  puts "GDS antenna: unknown top_metal #{$top_metal}; cannot check"
  exit(2)
end
layers = layers[0..last]

counts = { "diff" => diff.count, "poly" => poly.count, "licon" => licon.count }
layers.each { |name, shapes, cut, _, _| counts[name] = shapes.count }
missing = counts.select { |_, n| n == 0 }.keys
if missing.size > 0
  puts "GDS antenna: no shapes on #{missing.join(', ')}; cannot check"
  exit(2)
end

# The limit as a KLayout expression of the diffusion area d, held at the
# last point beyond it
def limit_expression(pwl)
  expr = pwl[-1][1].to_s
  (pwl.size - 1).downto(1) do |i|
    x0, y0 = pwl[i - 1]
    x1, y1 = pwl[i]
    slope = (y1 - y0).to_f / (x1 - x0)
    expr = "(d <= #{x1} ? #{y0} + (d - #{x0}) * #{slope} : #{expr})"
  end
  expr
end

connect(gate, poly)
connect(poly, licon)
connect(sd, licon)
connect(tap, licon)
previous = nil
failed = 0
layers.each do |name, shapes, cut, thickness, pwl|
  if previous
    connect(previous, cut)
    connect(cut, shapes)
  else
    connect(cut, shapes)
  end
  previous = shapes
  ratios = evaluate_nets(gate, { "m" => shapes, "sd" => sd, "t" => tap },
    "var d = area(sd); put('ratio', perimeter(m) * #{thickness} / area); put('diff', d); " +
    "put('limit', #{limit_expression(pwl)}); put('tap', area(t))")
  over = ratios.selected_if("value('tap') == 0 && value('ratio') > value('limit')")
  n = over.count
  failed += n
  worst = []
  over.data.each do |polygon|
    worst << [polygon.property("ratio"), polygon.property("limit"), polygon.property("diff"), polygon.bbox.center]
  end
  worst.sort_by! { |w| -w[0] }
  # The gate nearest its limit, over or under
  checked = 0
  nearest = nil
  ratios.data.each do |polygon|
    next if polygon.property("tap") != 0
    checked += 1
    share = polygon.property("ratio") / polygon.property("limit")
    nearest = [share, polygon.property("ratio"), polygon.property("limit")] if !nearest || share > nearest[0]
  end
  if ratios.count == 0
    puts "GDS antenna: no gate found on a net of #{name}; cannot check"
    exit(2)
  end
  nearest ||= [0, 0, 0]
  puts format("GDS antenna %-5s %6d gates over the limit, of %d checked; highest ratio %.1f against %.1f",
    name, n, checked, nearest[1], nearest[2])
  worst.first(10).each do |ratio, limit, d, at|
    puts format("  %-5s ratio %9.1f limit %8.1f diffusion %8.4f um2 at (%.2f, %.2f)",
      name, ratio, limit, d, at.x * dbu, at.y * dbu)
  end
  over.output("antenna_#{name}", "#{name} side area over gate area above the technology LEF's limit")
end

puts "GDS antenna: #{failed} gates over a limit"
exit(failed > 0 ? 1 : 0)
