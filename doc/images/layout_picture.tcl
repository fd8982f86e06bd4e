# picture of a final layout for the documents, macros drawn from their LEFs
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
