# Place and route tool, and the open tool that draws pictures and checks DEFs

PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
DEF_TOOL = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit
