# Database to DEF, for the open tools and the floorplan check

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
