# release 2.1: the commit whose layout was released and the MD5 checksum of its final.def; release 2.2: the MD5 checksum of the final.def of its metal-only change (make eco)
commit bfc8e9c165735510ec86359103d7b1b989fdd8c6
final_def_md5 053e73138b3b5a21be1e4caa67700973
release_2_2_final_def_md5 ccd7c6ba68e77ba714a538e3a6b9833a
