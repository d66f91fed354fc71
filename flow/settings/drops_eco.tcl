# names of the new nets
set eco_prefix eco_drops
