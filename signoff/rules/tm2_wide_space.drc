# SKARN-TRG own DRC rule for sign-off: the kit's TopMetal2 wide-line spacing.
#
# SG13G2 layout rules, section TopMetal2, rule TM2.bR: two TopMetal2 lines stand at least
# TM2_bR apart where one of them is wider than TM2_bR_w and they run side by side for more
# than TM2_bR_cr. The values are read from the kit's rule table at run time. Shapes on the
# inductor layer are not counted as wide lines, as in the kit's deck. Sign-off runs this script
# through [decks] own, beside the kit's deck, whose own TM2.bR check finds no gap between two wide
# lines (see below).
#
# Variables: input (GDS), top_cell, report (marker database), given by sign-off.

require 'json'

source($input, $top_cell)
report("SKARN-TRG TopMetal2 wide-line spacing", $report)
flat

pdk_root = ENV['PDK_ROOT']
raise 'tm2_wide_space: PDK_ROOT is not set' if pdk_root.nil? || pdk_root.empty?
table = File.join(pdk_root, 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'drc', 'rule_decks',
                  'sg13g2_tech_default.json')
raise "tm2_wide_space: no rule table at #{table}" unless File.file?(table)
rules = JSON.parse(File.read(table)).fetch('drc_rules')
space, width, run = %w[TM2_bR TM2_bR_w TM2_bR_cr].map do |key|
  raise "tm2_wide_space: the rule table has no #{key}" unless rules.key?(key)
  rules[key].to_f
end

topmetal2 = polygons(134, 0).merged
inductor = polygons(27, 0)
raise 'tm2_wide_space: the layout has no TopMetal2 shape' if topmetal2.is_empty?

# A line is wide where it is wider than the rule's width: shrunk by half of it, something is left.
wide = topmetal2.not(inductor).sized(-(width / 2).um).sized((width / 2).um)

# Each wide line is also in the first layer, with the same edges. Checked with shielding,
# those edges hide the facing line of the other net (KLayout 0.30.8 reported nothing for two
# 12 um lines 3 um apart), so the check is transparent. It finds each gap from both sides:
# the two markers of a gap are merged into one.
found = topmetal2.sep(wide, space.um, transparent, projection_limits(run.um + 0.001.um, nil))
found.polygons.merged.output('TM2.bR', "TopMetal2 space #{space} um beside a line wider than " \
                                       "#{width} um over a parallel run of more than #{run} um")
puts "tm2_wide_space: #{topmetal2.count} TopMetal2 polygons, #{wide.count} wide, #{found.polygons.merged.count} markers"
