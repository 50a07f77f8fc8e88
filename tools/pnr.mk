# Place and route runs the OpenROAD flow's steps in laypnr
export OPENROAD_EXE = /usr/local/bin/laypnr
