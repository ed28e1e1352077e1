# fails: tracks
# M6 tracks are 64 nm apart, and the macro pins stand every 48 nm, so every one of them misses an M6 track
export CHECK_PIN_TRACK_LAYER = M6
