# M6 tracks start at 0.028 instead of the kit's 0.016, the M4 offset modulo
# 0.016, so that a partition placed MX keeps its M4 and M6 pins on the top's
# tracks at once
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.028 -y_pitch 0.064
