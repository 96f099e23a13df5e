"""Dunleer-TDP reference model"""
