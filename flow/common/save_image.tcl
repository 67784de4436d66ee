read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb

# macros, keep-outs and cells without wires or the supply grid; cells vanish below about 0.2 um a pixel,
# so the image is drawn large and scaled down afterwards
save_image -resolution 0.17 \
  -display_option {Nets/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
