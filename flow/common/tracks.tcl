# Routing tracks

# Make the platform's tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Move the M6 tracks onto the M4 offset
# The south partitions stand mirrored about the x axis at the top, and the macro placement refuses a
# partition whose M4 or M6 pins miss the top's tracks (both layers are right-way-on-grid-only). With the
# platform's offsets, 12 nm on M4 and 16 nm on M6, no position puts the pins of both layers on tracks in a
# mirrored copy. The two layers' tracks are symmetric about a common line only where their offsets agree
# modulo 8 nm, so both levels put their M6 tracks at 12 nm like M4.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
lassign [[$block findTrackGrid $m6] getGridPatternY 0] origin count pitch
puts "tracks: M6 from y = [expr {double($origin) / [$block getDbUnitsPerMicron]}] um every $pitch units"
