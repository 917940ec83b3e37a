# release 3.0, the compact derivative: the commit whose layout was released (make VARIANT=compact) and the MD5 checksum of its final.def, the base of its later metal-only changes (make eco-base-3.0-check rebuilds it)
commit 4a8a3eb02c587f55ccad0551527c7e924d43980b
final_def_md5 8a1a25e44ec87f29dbb2e199c88c446f
