# READ
source($input)
report("Metal fill rules", $report)
threads(($threads || 2).to_i)
flat

# Values in um, as the kit's main and extra rule decks give them. A fill layer
# is datatype 22 of its metal.
FILL = 22
TRANS = polygons(26, 0)
METALS = [
  { name: "M1", rules: %w[a1 a2], layer: 8, width: 1.0, box: 5.0, space: 0.42, to_metal: 0.42, to_trans: 1.0, density: 0.35..0.60 },
  { name: "M2", rules: %w[a1 a2], layer: 10, width: 1.0, box: 5.0, space: 0.42, to_metal: 0.42, to_trans: 1.0, density: 0.35..0.60 },
  { name: "M3", rules: %w[a1 a2], layer: 30, width: 1.0, box: 5.0, space: 0.42, to_metal: 0.42, to_trans: 1.0, density: 0.35..0.60 },
  { name: "M4", rules: %w[a1 a2], layer: 50, width: 1.0, box: 5.0, space: 0.42, to_metal: 0.42, to_trans: 1.0, density: 0.35..0.60 },
  { name: "M5", rules: %w[a1 a2], layer: 67, width: 1.0, box: 5.0, space: 0.42, to_metal: 0.42, to_trans: 1.0, density: 0.35..0.60 },
  { name: "TM1", rules: %w[a a1], layer: 126, width: 5.0, box: 10.0, space: 3.0, to_metal: 3.0, to_trans: 4.9, density: 0.25..0.70 },
  { name: "TM2", rules: %w[a a1], layer: 134, width: 5.0, box: 10.0, space: 3.0, to_metal: 3.0, to_trans: 4.9, density: 0.25..0.70 },
]
WINDOW = 800.0
WINDOW_DENSITY = 0.25..0.75  # MnFil.h and MnFil.k, Metal1 to Metal5

$markers = 0

def counted(result, rule, text)
  count = result.count
  $markers += count
  puts "#{rule}: #{count}"
  result.output(rule, text)
end

# FILL SHAPES
# Width, size and spacing of the fill squares, among themselves and to the
# drawn metal and TRANS.
tiles(400.0)
tile_borders(10.0)
METALS.each do |metal|
  fill = polygons(metal[:layer], FILL)
  drawn = polygons(metal[:layer], 0)
  name = metal[:name]
  narrow, wide = metal[:rules]
  counted(fill.width(metal[:width], euclidian), "#{name}Fil.#{narrow}", "Min. #{name} filler width #{metal[:width]}")
  counted(fill.with_bbox_max(metal[:box] + 0.001, nil), "#{name}Fil.#{wide}", "Max. #{name} filler size #{metal[:box]}")
  counted(fill.space(metal[:space], euclidian), "#{name}Fil.b", "Min. #{name} filler space #{metal[:space]}")
  counted(drawn.separation(fill, metal[:to_metal], euclidian), "#{name}Fil.c", "Min. #{name} filler space to #{name} #{metal[:to_metal]}")
  counted(fill.separation(TRANS, metal[:to_trans], euclidian), "#{name}Fil.d", "Min. #{name} filler space to TRANS #{metal[:to_trans]}")
end
flat

# DENSITY
# Drawn metal and fill over the die, and over windows of 800 um stepped by half
# their size, with the last row and column set against the die's far edges. A
# block's density is only printed, since the rules apply to the whole chip.
judged = $density != "0"
die = extent.bbox
die_area = die.area
starts = lambda do |low, high|
  return [low] if high - low <= WINDOW
  points = (0..((high - low - WINDOW) / (WINDOW / 2)).floor).map { |step| low + step * WINDOW / 2 }
  points << high - WINDOW if points.last < high - WINDOW
  points
end
windows = starts.call(die.left, die.right).product(starts.call(die.bottom, die.top)).map do |x, y|
  RBA::DBox::new(x, y, x + WINDOW, y + WINDOW) & die
end
METALS.each do |metal|
  name = metal[:name]
  region = polygons(metal[:layer], 0).join(polygons(metal[:layer], FILL)).merged.data
  ratio = region.area * dbu * dbu / die_area
  outside = metal[:density].include?(ratio) ? 0 : 1
  $markers += outside if judged
  line = format("%s density: %.1f%% (%.0f to %.0f%%)", name, 100 * ratio, 100 * metal[:density].begin, 100 * metal[:density].end)
  if metal[:layer] < 100
    local = windows.map { |box| (region & RBA::Region::new(box.to_itype(dbu))).area * dbu * dbu / box.area }
    failed = local.count { |value| !WINDOW_DENSITY.include?(value) }
    $markers += failed if judged
    line += format(", windows %.1f to %.1f%%, %d outside", 100 * local.min, 100 * local.max, failed)
  end
  puts line + (outside > 0 && judged ? ", global density outside its range" : "")
end

# VERDICT
puts "fill rules: #{$markers} markers"
raise "fill rules: #{$markers} markers" if $markers > 0
