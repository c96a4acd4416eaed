# A leakage edit that the ECO stage's repair must not leave behind: every SLVT cell goes to its
# LVT twin. The paths that synthesis and repair closed with SLVT cells then miss at SS, so the stage
# must stop on setup at SS.

# Leakage edit
foreach cell [get_cells -filter "ref_name =~ *_SL"] {
    replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] _L]
}

