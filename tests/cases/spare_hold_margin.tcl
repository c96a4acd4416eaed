# Hold margin of the timing step's bad-input cases, above what the changed
# paths of the rehearsal keep at FF
set eco_hold_margin 20
