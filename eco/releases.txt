# Releases of the block: a layout release names its commit (and VARIANT), a metal-only change
# its base release and the patches that, in order, turn the first layout release's RTL into
# its own. final_def_md5 is the MD5 checksum of the release's final.def, the base of later
# changes; a release without one is not released yet.
# release  base  commit                                    variant  patches                                       final_def_md5
2.1        -     bfc8e9c165735510ec86359103d7b1b989fdd8c6  -        -                                             053e73138b3b5a21be1e4caa67700973
2.2        2.1   -                                         -        01_l2_error                                   ccd7c6ba68e77ba714a538e3a6b9833a
2.3        2.2   -                                         -        01_l2_error,02_lane_enable,03_register_reset  -
3.0        -     4a8a3eb02c587f55ccad0551527c7e924d43980b  compact  -                                             8a1a25e44ec87f29dbb2e199c88c446f
3.1        3.0   -                                         compact  02_lane_enable,03_register_reset              -
