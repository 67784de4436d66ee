read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb

# the standard cells without fill, the slices' outlines and the clock nets: the trunk on M6 and M7 and the strip's
# own tree
save_image -resolution 0.25 \
  -display_option {Nets/* false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {Nets/Clock true} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
