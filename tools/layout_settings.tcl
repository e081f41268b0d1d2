# Layout tool settings

# Turn the noise cures off
# laypnr keeps the setting in the database, so the floorplan sets it once for every later stage and every
# layout script that reads one of the stage databases.
set_signoff_parts -noise_cures 0
puts "layout-settings: [get_signoff_parts]"
