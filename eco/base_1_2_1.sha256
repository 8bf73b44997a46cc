# Base layouts of release 1.3, from release 1.2.1 (bd7a419).
# Written by make base-digests; make check-base holds the base build to these lines.
# A DEF line is the file's SHA-256. A GDS line is the SHA-256 of its stream with the
# write dates of the library and of every cell set to zero, since each write stamps them.
07981c6ee4ee0680ad41a5d4e669230b4b6a7a348bfefeecef6b5c20c033da69  build/mpa_ink/final.def
49309c16837b84a49d6180c28ea1fd2f05fa8b5e3383f1b5a2585391ac74419e  build/mpa_ink/final.gds
a5f33c886b3d1cb99775c2e9ebe16215dbf6706741e6bab330de89b144ef002a  build/mpa_top/final.def
30664b547a6f71ba49f4cc22184a8b108b17e8e9b784ad6a3652bda4698f0696  build/mpa_top/final.gds
