# TOPMETAL2 BESIDE A WIDE LINE
# The kit's recommended rule TM2.bR: where at least one of two TopMetal2 lines
# is wider than 5.0 um and they run side by side for more than 50.0 um, they
# must be 5.0 um apart. The sign-off reads this file as one of its own decks
# (source and report as it names them), and make wide-space-check runs it
# alone on the chip's GDS. Drawn TopMetal2 (134/0) is judged; fill squares are
# at most 10 um long, so no fill square has such a run.
source($input, $top_cell)
report("TopMetal2 beside a wide line", $report)
threads(($threads || 2).to_i)
deep

SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

metal = polygons(134, 0).merged
# The parts of the metal wider than WIDTH: an opening by half of it keeps
# them and drops the narrower lines. A wide part is checked against the other
# wide parts, notches included, and against all the metal, since the second
# check alone passes two wide lines side by side.
wide = metal.sized(-WIDTH / 2).sized(WIDTH / 2) & metal
limits = projection_limits(RUN + 0.001, nil)
found = wide.space(SPACE, projection, limits) + metal.separation(wide, SPACE, projection, limits)
puts "TM2.bR: #{found.count}"
found.output("TM2.bR", "TopMetal2 space beside a line wider than #{WIDTH} um, over a run of more than #{RUN} um: #{SPACE} um")
