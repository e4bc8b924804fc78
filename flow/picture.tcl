# Fetlar-QFP layout picture

source flow/load.tcl
set database $::env(PICTURE_DB)
read_db $database

# Draw the cells, macros and signal wires without the power grid and fill
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
puts "picture: wrote $::env(PICTURE) from $database"
