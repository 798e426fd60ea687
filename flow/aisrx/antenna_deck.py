import sys

# The kit's antenna deck counts a gate as protected when any diffusion is on its net in the
# finished layout. During processing a diffusion protects a gate only once the layers that
# join them exist, so this deck flags the diode per layer, with the connections made so far,
# and judges each cumulative ratio against the flag of its own layer.
kit_deck, deck = sys.argv[1:3]
text = open(kit_deck).read()

EDITS = [
    ("  previous = layer\nend\n",
     "  diode_ratios[ratio_name] = evaluate_nets(gate, { 'd' => diode }, \"put('d_#{ratio_name}', area(d) > 0.16 ? 1 : 0)\")\n"
     "  previous = layer\nend\n"),
    ("antenna_ratios = {}\n", "antenna_ratios = {}\ndiode_ratios = {}\n"),
    ("ar_all_layers = (antenna_ratios.values.reduce(:+) + diode_presence).merged_props",
     "ar_all_layers = (antenna_ratios.values.reduce(:+) + diode_ratios.values.reduce(:+) + diode_presence).merged_props"),
    ("antenna_ratios.values.each(&:forget)\n", "antenna_ratios.values.each(&:forget)\ndiode_ratios.values.each(&:forget)\n"),
    ("  ant_b = ar_all_layers.selected_if(\"(value('has_diode') == 0",
     "  ant_b = ar_all_layers.selected_if(\"(value('d_#{step[:add] || step[:ratio]}') == 0"),
    ("  ant_e = ar_all_layers.selected_if(\"(value('has_diode') == 1",
     "  ant_e = ar_all_layers.selected_if(\"(value('d_#{step[:add] || step[:ratio]}') == 1"),
    ("  ant_d = ar_all_layers.selected_if(\"(value('has_diode') == 0",
     "  ant_d = ar_all_layers.selected_if(\"(value('d_#{step[:add]}') == 0"),
    ("  ant_f = ar_all_layers.selected_if(\"(value('has_diode') == 1",
     "  ant_f = ar_all_layers.selected_if(\"(value('d_#{step[:add]}') == 1"),
]
for old, new in EDITS:
    if text.count(old) != 1:
        sys.exit(f"ERROR: the kit's antenna deck has changed: {old.strip()!r} found {text.count(old)} times")
    text = text.replace(old, new)
open(deck, "w").write(text)
